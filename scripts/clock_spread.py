"""Spread of clock arrivals from flow/jtx_top/clock_arrivals.tcl's tables.

Each argument is a table of kind, instance and arrival (ps) lines. For each, prints the
registers' count, least, 1%, median, 99% and greatest arrival, and the range of the
lanes' clk pins. Exits 1 on an empty table, a line it cannot read, or no lane pins.
"""
import sys


def spread(file_name):
    registers = []
    lanes = []
    with open(file_name) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[0] not in ("register", "lane"):
                sys.exit(f"{file_name}:{number}: unreadable line: {line!r}")
            (lanes if fields[0] == "lane" else registers).append(float(fields[2]))
    if not registers or not lanes:
        sys.exit(f"{file_name}: no registers or no lane clk pins")
    registers.sort()

    def quantile(fraction):
        return registers[min(len(registers) - 1, int(fraction * len(registers)))]

    return (f"{file_name}: {len(registers)} registers: least {registers[0]:.1f}, 1% {quantile(0.01):.1f}, "
            f"median {quantile(0.5):.1f}, 99% {quantile(0.99):.1f}, greatest {registers[-1]:.1f} ps; "
            f"lane clk pins {min(lanes):.1f} to {max(lanes):.1f} ps")


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: clock_spread.py TABLE...")
    for name in sys.argv[1:]:
        print(spread(name))
