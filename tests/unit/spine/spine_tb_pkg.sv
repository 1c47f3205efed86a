// Shared knobs, random numbers and error count of the spine unit bench
package spine_tb_pkg;

    // Stand-in lane behaviour, changed by the bench between phases
    int rec_stall_pct = 0;
    int text_stall_pct = 0;
    int lane_delay = 2;
    int lane_queue_limit = 48;

    int errors = 0;
    longint unsigned random_state = 64'h2545f4914f6cdd1d;

    function automatic void fail(string message);
        errors++;
        $display("BENCH FAIL: %s (at %0t)", message, $time);
    endfunction

    function automatic int unsigned random32();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return random_state[31:0];
    endfunction

    // True with the given percent probability
    function automatic logic chance(int percent);
        return int'(random32() % 100) < percent;
    endfunction

endpackage
