# Froghopper-JTX

Froghopper-JTX is the protobuf-to-JSON transcoder of an RPC gateway SmartNIC.
It takes field records from the packet parser on four 256-bit record streams
and returns one JSON object per message on four 256-bit AXI4-Stream text
streams, at one record and 32 text bytes a cycle per stream. The block is
eight placements of one hardened lane partition (`jtx_lane`, six 256x128
SRAMs each) around a spine of shared logic (`jtx_top`), built in ASAP7 at
1.0625 GHz (941 ps).

![Placed lane](doc/images/jtx_lane_place.png)

STATUS_TABLE

## Documents

| File | Contents |
|---|---|
| `doc/spec.rst` | the specification: data flow, pipelines, ring, spine, budgets, floorplan, clocking, power, scan |
| `doc/interface.rst` | ports, record and descriptor layouts, text format, ordering and reset rules |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `runs/` | run table and a record of each run that decided something |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs and clock gates behind `jtx_sram_256x128` and `jtx_clock_gate` |
| `tb/` | lane and top testbenches, the overwrite model of `fakeram_256x128`, the clock-gate model |
| `model/` | reference model and vector generators (Python), protocol models (Murphi) |
| `tests/cases/` | generated vectors, each file naming its generator |
| `tests/unit/` | unit benches of the RTL owners |
| `tests/fourstate/` | four-state reset simulation (Icarus) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts: `flow/lib` shared, `flow/jtx_lane` and `flow/jtx_top` per block |
| `scripts/` | floorplan and scan target check, CI make targets |
| `signoff/` | sign-off configuration of each level, with the locked limits |
| `designs/` | source lists and bench runs of each level |

## Tools

The project runs on the installed tools of the chip machine image and needs
no download:

- `signoff`, the project's sign-off command. Only SIGNOFF PASS at every level
  is signed off.
- Yosys with `read_slang`, OpenROAD and OpenSTA, OpenROAD-flow-scripts'
  ASAP7 platform in `$FLOW_HOME` (read in place)
- Verilator 5 and Icarus Verilog 13
- Python 3.11 (standard library only), Tcl, `jq`
- `rumur` (Debian package) for `make model`, which CI does not run

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI checks (`.ci/run` calls it) |
| `make bench-lane`, `make bench-top` | the two testbenches in Verilator |
| `make fourstate` | the four-state reset simulation |
| `make cases` | regenerates every vector file |
| `make model` | the Murphi protocol models (needs `rumur`) |
| `make lane-place`, `make top-place` | flow through placement |
| `make flow-counts` | synthesis cell counts by unit at both levels |

`build/` holds every output. Each flow stage saves a database and reruns
only when the content of its inputs changes.
