// Tap bank late-set testbench

`timescale 1ns/1ps

module tap_late_tb;

    parameter int LANES = 4;
    localparam int TAPS = 24 * LANES;
    localparam int SAMPLE_INTERVAL = 28;

    logic                clk = 1'b0;
    logic                reset_n = 1'b1;
    logic                tap_tvalid = 1'b0;
    logic                tap_tready;
    logic [23:0]         tap_tdata = '0;
    logic                tap_tlast = 1'b0;
    logic                due_push = 1'b0;
    logic [3:0]          due_strobe = '0;
    logic                due_reached = 1'b0;
    logic [3:0]          strobe_count = '0;
    logic                swap_point = 1'b0;
    logic                read_enable = 1'b0;
    logic [4:0]          read_address = '0;
    logic [LANES*24-1:0] taps;
    logic                active_bank;
    logic [15:0]         swap_count;
    logic                tap_late_event;
    logic                tap_length_event;

    int    cycle = 0;
    int    errors = 0;
    bit    strobe_requested = 1'b0;
    bit    strobe_transferred = 1'b0;
    int    strobes = 0;
    int    late_events = 0;
    int    length_events = 0;
    int    swaps = 0;
    int    swap_strobe = -1;
    int    last_swap_count = 0;
    bit    ready_expected = 1'b0;
    int    ready_low = 0;
    string case_name = "reset";

    tap_bank #(
        .LANES(LANES)
    ) dut (
        .clk(clk),
        .reset_n(reset_n),
        .clock_gate_bypass(1'b0),
        .tap_tvalid(tap_tvalid),
        .tap_tready(tap_tready),
        .tap_tdata(tap_tdata),
        .tap_tlast(tap_tlast),
        .due_push(due_push),
        .due_strobe(due_strobe),
        .due_reached(due_reached),
        .strobe_count(strobe_count),
        .swap_point(swap_point),
        .read_enable(read_enable),
        .read_address(read_address),
        .taps(taps),
        .active_bank(active_bank),
        .swap_count(swap_count),
        .tap_late_event(tap_late_event),
        .tap_length_event(tap_length_event)
    );

    always #5.0 clk = !clk;

    function automatic void fail(string text);
        errors++;
        $display("ERROR %s, cycle %0d: %s", case_name, cycle, text);
    endfunction

    function automatic logic [23:0] tap_word(int set, int tap);
        return {4'(set), 4'(tap >> 8), 8'(tap), 8'hA5};
    endfunction

    // Advance to the next falling edge, where the bench drives and samples the ports
    // The block raises strobe_count and swap_point in the second cycle after the transfer of
    // a strobed sample, so a strobe requested here changes them two falling edges later.
    task automatic tick();
        @(negedge clk);
        cycle++;
        swap_point = strobe_transferred;
        if (strobe_transferred) begin
            strobe_count = strobe_count + 4'd1;
            strobes++;
        end
        strobe_transferred = strobe_requested;
        strobe_requested = 1'b0;

        if (tap_late_event)
            late_events++;
        if (tap_length_event)
            length_events++;
        if (swap_count != 16'(last_swap_count)) begin
            swaps++;
            swap_strobe = strobes;
            last_swap_count = swap_count;
            $display("  swap %0d at strobe %0d (strobe_count %0d), active_bank %0d", swap_count, strobes, strobe_count, active_bank);
        end
        if (ready_expected && !tap_tready)
            ready_low++;
    endtask

    task automatic wait_cycles(int count);
        repeat (count) tick();
    endtask

    // Transfer a strobed sample at the next edge and let the sample interval pass
    task automatic strobe();
        strobe_requested = 1'b1;
        wait_cycles(SAMPLE_INTERVAL);
    endtask

    // Push a due strobe with the mark that tells whether the count has passed it
    task automatic push_due(logic [3:0] due, bit reached);
        due_push = 1'b1;
        due_strobe = due;
        due_reached = reached;
        tick();
        due_push = 1'b0;
        due_reached = 1'b0;
    endtask

    // Send taps first to last of a set, holding each until tap_tready takes it
    task automatic send_taps(int set, int first, int last);
        int tap;
        int held;
        tap = first;
        held = 0;
        while (tap <= last && held <= 200) begin
            tap_tvalid = 1'b1;
            tap_tdata = tap_word(set, tap);
            tap_tlast = tap == TAPS - 1;
            held = tap_tready ? 0 : held + 1;
            if (tap_tready)
                tap++;
            tick();
        end
        if (held > 200)
            fail($sformatf("tap %0d of set %0d not taken for 200 cycles", tap, set));
        tap_tvalid = 1'b0;
        tap_tlast = 1'b0;
        tap_tdata = '0;
    endtask

    task automatic send_set(int set);
        send_taps(set, 0, TAPS - 1);
    endtask

    // Read every word of the active bank and compare the lanes with a set
    task automatic check_active(int set);
        int mismatches;
        mismatches = 0;
        for (int word = 0; word < 24; word++) begin
            read_enable = 1'b1;
            read_address = 5'(word);
            tick();
            read_enable = 1'b0;
            tick();
            for (int lane = 0; lane < LANES; lane++)
                if (taps[lane*24 +: 24] !== tap_word(set, 24 * lane + word))
                    mismatches++;
        end
        if (mismatches != 0)
            fail($sformatf("%0d taps of the active bank differ from set %0d", mismatches, set));
    endtask

    function automatic void begin_case(string name);
        case_name = name;
        late_events = 0;
        length_events = 0;
        ready_low = 0;
        swaps = 0;
        swap_strobe = -1;
        $display("case %s: strobe_count %0d, swap_count %0d", name, strobe_count, swap_count);
    endfunction

    function automatic void expect_outcome(int late, int swapped, int at_strobe);
        if (late_events != late)
            fail($sformatf("%0d tap_late events, expected %0d", late_events, late));
        if (length_events != 0)
            fail($sformatf("%0d tap_length events, expected none", length_events));
        if (swaps != swapped)
            fail($sformatf("%0d swaps, expected %0d", swaps, swapped));
        else if (swapped != 0 && swap_strobe != at_strobe)
            fail($sformatf("swap at strobe %0d, expected %0d", swap_strobe, at_strobe));
        if (ready_low != 0)
            fail($sformatf("tap_tready low for %0d cycles", ready_low));
        if (!tap_tready)
            fail("tap_tready low at the end of the case");
        $display("case %s: %0d tap_late, %0d swaps, swap_count %0d", case_name, late_events, swaps, swap_count);
    endfunction

    initial begin
        int due_ordinal;
        int first_swaps;
        int passed;

        $display("tap bank late sets, LANES %0d", LANES);
        #1;
        reset_n = 1'b0;
        wait_cycles(4);
        reset_n = 1'b1;
        wait_cycles(4);

        // Arm tap_late with a first swap
        begin_case("first swap");
        strobe();
        push_due(strobe_count + 4'd1, 1'b0);
        send_set(1);
        strobe();
        expect_outcome(0, 1, 2);
        check_active(1);

        // Send a set eight strobes after its due strobe
        begin_case("late by eight strobes");
        strobe();
        push_due(strobe_count + 4'd1, 1'b0);
        due_ordinal = strobes + 1;
        for (int burst = 0; burst < 9; burst++)
            strobe();
        $display("  set 2 due at strobe %0d, sent after strobe %0d", due_ordinal, strobes);
        first_swaps = swap_count;
        ready_expected = 1'b1;
        send_set(2);
        wait_cycles(8);
        if (late_events != 1)
            fail($sformatf("%0d tap_late events at the set's tlast, expected 1", late_events));
        for (int more = 0; more < 16; more++)
            strobe();
        ready_expected = 1'b0;
        if (swap_count != 16'(first_swaps))
            fail($sformatf("swap_count %0d, expected %0d", swap_count, first_swaps));
        expect_outcome(1, 0, 0);
        check_active(1);

        // Send a set one strobe ahead of its due strobe
        begin_case("one strobe early");
        push_due(strobe_count + 4'd1, 1'b0);
        due_ordinal = strobes + 1;
        send_set(3);
        wait_cycles(4);
        if (tap_tready)
            fail("tap_tready high while the set waits");
        strobe();
        expect_outcome(0, 1, due_ordinal);
        check_active(3);

        // Send a set two strobes ahead, as across the null symbol
        begin_case("two strobes early");
        push_due(strobe_count + 4'd2, 1'b0);
        due_ordinal = strobes + 2;
        send_set(4);
        strobe();
        if (swaps != 0)
            fail("swap one strobe before the due strobe");
        strobe();
        expect_outcome(0, 1, due_ordinal);
        check_active(4);

        // Transfer the last tap in the cycle of the due strobe
        begin_case("last tap with its due strobe");
        push_due(strobe_count + 4'd1, 1'b0);
        due_ordinal = strobes + 1;
        send_taps(5, 0, TAPS - 2);
        wait_cycles(8);
        tap_tvalid = 1'b1;
        tap_tdata = tap_word(5, TAPS - 1);
        tap_tlast = 1'b1;
        if (!tap_tready)
            fail("tap_tready low before the last tap");
        strobe_requested = 1'b1;
        tick();
        tap_tvalid = 1'b0;
        tap_tlast = 1'b0;
        wait_cycles(SAMPLE_INTERVAL);
        expect_outcome(0, 1, due_ordinal);
        check_active(5);

        // Transfer the last tap in the cycle after its due strobe
        begin_case("last tap after its due strobe");
        push_due(strobe_count + 4'd1, 1'b0);
        send_taps(6, 0, TAPS - 2);
        wait_cycles(8);
        strobe_requested = 1'b1;
        tick();
        tap_tvalid = 1'b1;
        tap_tdata = tap_word(6, TAPS - 1);
        tap_tlast = 1'b1;
        tick();
        tap_tvalid = 1'b0;
        tap_tlast = 1'b0;
        wait_cycles(SAMPLE_INTERVAL);
        for (int more = 0; more < 16; more++)
            strobe();
        expect_outcome(1, 0, 0);
        check_active(5);

        // Push due strobes that the count passed 10, 14 and 15 strobes ago. In 4 bits the
        // last two lie two and one strobes ahead of the count, and only the mark tells them late.
        for (int index = 0; index < 3; index++) begin
            passed = index == 0 ? 10 : 13 + index;
            begin_case($sformatf("due strobe passed %0d strobes before the push", passed));
            push_due(strobe_count - 4'(passed), 1'b1);
            first_swaps = swap_count;
            ready_expected = 1'b1;
            send_set(7 + index);
            wait_cycles(8);
            if (late_events != 1)
                fail($sformatf("%0d tap_late events at the set's tlast, expected 1", late_events));
            for (int more = 0; more < 16; more++)
                strobe();
            ready_expected = 1'b0;
            if (swap_count != 16'(first_swaps))
                fail($sformatf("swap_count %0d, expected %0d", swap_count, first_swaps));
            expect_outcome(1, 0, 0);
            check_active(5);
        end

        // Push a due strobe in the cycle that the count reaches it, and step the count again
        // in the next cycle. The block holds the count for at least 28 cycles, so only this
        // bench shows that the push marks the entry by itself.
        begin_case("due strobe counted in the push cycle");
        first_swaps = swap_count;
        strobe_requested = 1'b1;
        tick();
        strobe_requested = 1'b1;
        tick();
        due_push = 1'b1;
        due_strobe = strobe_count;
        due_reached = 1'b0;
        tick();
        due_push = 1'b0;
        wait_cycles(SAMPLE_INTERVAL);
        ready_expected = 1'b1;
        send_set(10);
        wait_cycles(8);
        if (late_events != 1)
            fail($sformatf("%0d tap_late events at the set's tlast, expected 1", late_events));
        for (int more = 0; more < 16; more++)
            strobe();
        ready_expected = 1'b0;
        if (swap_count != 16'(first_swaps))
            fail($sformatf("swap_count %0d, expected %0d", swap_count, first_swaps));
        expect_outcome(1, 0, 0);
        check_active(5);

        if (errors == 0)
            $display("TAP LATE PASS, LANES %0d", LANES);
        else
            $display("TAP LATE FAIL, LANES %0d, %0d errors", LANES, errors);
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #2000000;
        $display("TAP LATE FAIL, LANES %0d, time-out", LANES);
        $finish;
    end

endmodule
