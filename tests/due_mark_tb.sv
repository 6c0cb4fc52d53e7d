// Carrier processor due mark testbench

`timescale 1ns/1ps

module due_mark_tb;

    localparam int CARRIERS = 1536;
    localparam int SAMPLE_INTERVAL = 28;
    localparam int EVENTS = 8;
    localparam int AWAITED = 8;

    logic        clk = 1'b0;
    logic        reset_n = 1'b1;
    logic        carrier_tvalid = 1'b0;
    logic        carrier_tready;
    logic [19:0] carrier_tdata = '0;
    logic [10:0] carrier_tuser = '0;
    logic        carrier_tlast = 1'b0;
    logic        estimate_tvalid;
    logic        estimate_tready = 1'b1;
    logic [19:0] estimate_tdata;
    logic        estimate_tlast;
    logic        tag_push = 1'b0;
    logic [5:0]  tag = '0;
    logic        tag_reached = 1'b0;
    logic [3:0]  strobe_count = '0;
    logic        due_push;
    logic [3:0]  due_strobe;
    logic        due_reached;
    logic        carrier_order_event;

    int    cycle = 0;
    int    errors = 0;
    string case_name = "reset";
    int    case_pushes = 0;
    int    total_pushes = 0;
    int    order_events = 0;
    int    beats = 0;
    int    streams = 0;
    int    later_checked = 0;

    // Symbols that wait for their due entry, oldest first
    logic [3:0] awaited_due [AWAITED];
    bit         awaited_counted [AWAITED];
    bit         awaited_mark [AWAITED];
    bit         awaited_entry [AWAITED];
    int         awaited_head = 0;
    int         awaited_count = 0;

    // Symbol of the stream being loaded into the output register
    bit         stream_active = 1'b0;
    logic [3:0] stream_due;
    bit         stream_counted;
    int         stream_loads = 0;
    bit         stream_failed = 1'b0;

    // Due entry of the last push, judged again with the count of the push cycle
    bit         entry_pending = 1'b0;
    logic [3:0] entry_due;
    bit         entry_counted;
    bit         entry_expected;

    // Port changes planned against the first carrier of the group being sent
    int first_cycle = -1;
    bit first_transfer = 1'b0;
    int event_total = 0;
    int event_offset [EVENTS];
    int event_count [EVENTS];
    int event_ready [EVENTS];
    bit event_hold [EVENTS];
    int push_offset = -1;
    bit hold_at_last = 1'b0;

    carrier_processor dut (
        .clk(clk),
        .reset_n(reset_n),
        .clock_gate_bypass(1'b0),
        .carrier_tvalid(carrier_tvalid),
        .carrier_tready(carrier_tready),
        .carrier_tdata(carrier_tdata),
        .carrier_tuser(carrier_tuser),
        .carrier_tlast(carrier_tlast),
        .estimate_tvalid(estimate_tvalid),
        .estimate_tready(estimate_tready),
        .estimate_tdata(estimate_tdata),
        .estimate_tlast(estimate_tlast),
        .tag_push(tag_push),
        .tag(tag),
        .tag_reached(tag_reached),
        .strobe_count(strobe_count),
        .control_step(4'd2),
        .control_freeze(1'b0),
        .due_push(due_push),
        .due_strobe(due_strobe),
        .due_reached(due_reached),
        .carrier_order_event(carrier_order_event)
    );

    always #5.0 clk = !clk;

    function automatic void fail(string text);
        errors++;
        $display("ERROR %s, cycle %0d: %s", case_name, cycle, text);
    endfunction

    function automatic logic [10:0] active_bin(int position);
        return (position < 768) ? 11'(position + 1) : 11'(position + 512);
    endfunction

    // Compare a due push with the symbol at the head of the awaited list
    function automatic void check_push();
        int slot;
        int offset;
        case_pushes++;
        total_pushes++;
        if (awaited_count == 0) begin
            fail($sformatf("due_push with due_strobe %0d, but no streaming symbol awaits one", due_strobe));
            return;
        end
        slot = awaited_head;
        awaited_head = (awaited_head + 1) % AWAITED;
        awaited_count--;
        offset = cycle - first_cycle;
        $display("case %s: due_push %0d cycles after the first carrier, due_strobe %0d, due_reached %0b, counted %0b",
                 case_name, offset, due_strobe, due_reached, awaited_counted[slot]);
        if (due_strobe !== awaited_due[slot])
            fail($sformatf("due_strobe %0d, expected %0d", due_strobe, awaited_due[slot]));
        if (due_reached !== awaited_counted[slot])
            fail($sformatf("due_reached %0b, but the due strobe %0s counted since the tag push", due_reached,
                           awaited_counted[slot] ? "was" : "was not"));
        if (awaited_counted[slot] != awaited_mark[slot])
            fail($sformatf("the due strobe %0s counted before the push, against the plan of the case",
                           awaited_counted[slot] ? "was" : "was not"));
        if (push_offset >= 0 && offset != push_offset)
            fail($sformatf("due_push %0d cycles after the first carrier, expected %0d", offset, push_offset));
        entry_pending = 1'b1;
        entry_due = awaited_due[slot];
        entry_counted = awaited_counted[slot];
        entry_expected = awaited_entry[slot];

        if (stream_active)
            fail($sformatf("due_push after %0d corrections of the stream before", stream_loads));
        stream_active = 1'b1;
        stream_due = awaited_due[slot];
        stream_counted = awaited_counted[slot];
        stream_loads = 1;
        stream_failed = 1'b0;
    endfunction

    // Compare the mark of a later correction with its symbol, once per stream
    function automatic void check_later();
        if (!stream_active) begin
            fail("correction loaded without a due_push for its stream");
            return;
        end
        if (due_reached !== stream_counted && !stream_failed) begin
            fail($sformatf("correction %0d of the stream with due strobe %0d has mark %0b, expected %0b",
                           stream_loads, stream_due, due_reached, stream_counted));
            stream_failed = 1'b1;
        end
        stream_loads++;
        later_checked++;
        if (stream_loads == CARRIERS)
            stream_active = 1'b0;
    endfunction

    // Advance to the next falling edge, where the bench drives and samples the ports
    task automatic tick();
        bit transfer;
        bit last;
        bit load;
        transfer = estimate_tvalid & estimate_tready;
        last = estimate_tlast;
        load = !estimate_tvalid || estimate_tready;
        @(negedge clk);
        cycle++;

        // Note the count taken at the edge just past
        for (int index = 0; index < awaited_count; index++)
            if (strobe_count == awaited_due[(awaited_head + index) % AWAITED])
                awaited_counted[(awaited_head + index) % AWAITED] = 1'b1;
        if (stream_active && strobe_count == stream_due)
            stream_counted = 1'b1;

        // Check the correction streams
        if (transfer) begin
            beats++;
            if (last) begin
                if (beats != CARRIERS)
                    fail($sformatf("correction stream of %0d beats, expected %0d", beats, CARRIERS));
                streams++;
                beats = 0;
            end
        end
        if (carrier_order_event)
            order_events++;

        // Check the mark of each correction that the edge loaded into the output register
        if (due_push)
            check_push();
        else if (load && estimate_tvalid)
            check_later();

        if (first_transfer) begin
            first_cycle = cycle;
            first_transfer = 1'b0;
        end

        // Hold the last correction of a stream in the output register
        if (hold_at_last && estimate_tvalid && estimate_tlast) begin
            estimate_tready = 1'b0;
            hold_at_last = 1'b0;
        end

        // Apply the planned changes
        if (first_cycle >= 0)
            for (int index = 0; index < event_total; index++)
                if (cycle - first_cycle == event_offset[index]) begin
                    if (event_count[index] >= 0)
                        strobe_count = 4'(event_count[index]);
                    if (event_ready[index] >= 0)
                        estimate_tready = 1'(event_ready[index]);
                    if (event_hold[index])
                        hold_at_last = 1'b1;
                end

        // Judge the entry as the tap bank starts it, with the count of the push cycle
        if (entry_pending) begin
            entry_pending = 1'b0;
            if ((due_reached | (strobe_count == due_strobe)) !== (entry_counted | (strobe_count == entry_due)))
                fail("due entry starts with a mark that differs from the bench");
            if ((entry_counted | (strobe_count == entry_due)) != entry_expected)
                fail($sformatf("due entry would start %0s, against the plan of the case",
                               entry_expected ? "not reached" : "reached"));
        end
    endtask

    task automatic wait_cycles(int count);
        repeat (count) tick();
    endtask

    // Count a strobe and let the sample interval pass
    task automatic strobe();
        strobe_count = strobe_count + 4'd1;
        wait_cycles(SAMPLE_INTERVAL);
    endtask

    task automatic push_tag(logic [5:0] value, bit reached);
        tag_push = 1'b1;
        tag = value;
        tag_reached = reached;
        tick();
        tag_push = 1'b0;
        tag = '0;
        tag_reached = 1'b0;
    endtask

    // Push the tag of a phase reference symbol, which streams only once referenced
    task automatic push_reference(logic [3:0] symbol);
        push_tag({2'b11, symbol}, 1'b0);
    endtask

    // Push the tag of a data symbol and await its due entry
    task automatic push_symbol(logic [3:0] symbol, bit reached, bit mark, bit entry);
        int slot;
        slot = (awaited_head + awaited_count) % AWAITED;
        awaited_due[slot] = symbol + 4'd2;
        awaited_counted[slot] = reached;
        awaited_mark[slot] = mark;
        awaited_entry[slot] = entry;
        awaited_count++;
        $display("case %s: tag of symbol %0d pushed at strobe_count %0d, tag_reached %0b, due strobe %0d",
                 case_name, symbol, strobe_count, reached, symbol + 4'd2);
        push_tag({2'b10, symbol}, reached);
    endtask

    function automatic void begin_plan(int offset);
        event_total = 0;
        push_offset = offset;
    endfunction

    function automatic void plan(int offset, int count, int ready, bit hold);
        event_offset[event_total] = offset;
        event_count[event_total] = count;
        event_ready[event_total] = ready;
        event_hold[event_total] = hold;
        event_total++;
    endfunction

    // Send the 1,536 active carriers of one group, holding each until carrier_tready takes it
    task automatic send_group();
        int position;
        int held;
        position = 0;
        held = 0;
        first_cycle = -1;
        while (position < CARRIERS && held <= 400) begin
            carrier_tvalid = 1'b1;
            carrier_tuser = active_bin(position);
            carrier_tdata = {10'(3 * position + 17), 10'(position - 40)};
            carrier_tlast = position == CARRIERS - 1;
            first_transfer = carrier_tready && position == 0;
            held = carrier_tready ? 0 : held + 1;
            if (carrier_tready)
                position++;
            tick();
        end
        if (held > 400)
            fail($sformatf("carrier %0d not taken for 400 cycles", position));
        carrier_tvalid = 1'b0;
        carrier_tlast = 1'b0;
        carrier_tuser = '0;
        carrier_tdata = '0;
    endtask

    function automatic void begin_case(string name);
        case_name = name;
        case_pushes = 0;
        begin_plan(-1);
        $display("case %s: strobe_count %0d", name, strobe_count);
    endfunction

    function automatic void count_pushes(int pushes);
        if (case_pushes != pushes)
            fail($sformatf("%0d due pushes, expected %0d", case_pushes, pushes));
        if (awaited_count != 0)
            fail($sformatf("%0d symbols still await their due entry", awaited_count));
        awaited_count = 0;
        $display("case %s: %0d due pushes", case_name, case_pushes);
    endfunction

    // Let the streams drain and count the due pushes of the case
    task automatic end_case(int pushes);
        int waited;
        waited = 0;
        wait_cycles(16);
        while (estimate_tvalid && waited < 200) begin
            tick();
            waited++;
        end
        wait_cycles(4);
        if (estimate_tvalid)
            fail("corrections still offered at the end of the case");
        count_pushes(pushes);
    endtask

    initial begin
        logic [3:0] count;
        string position_name [8];

        position_name[0] = "in the port register, its tag still queued";
        position_name[1] = "in stage 2, popping its tag";
        position_name[2] = "in stage 3";
        position_name[3] = "in stage 4";
        position_name[4] = "in stage 5";
        position_name[5] = "in stage 6";
        position_name[6] = "in stage 7";
        position_name[7] = "in the output register, in the due_push cycle";

        $display("carrier processor due marks");
        #1;
        reset_n = 1'b0;
        wait_cycles(4);
        reset_n = 1'b1;
        wait_cycles(4);

        // Set referenced with a phase reference symbol, which pushes no due entry
        begin_case("phase reference");
        push_reference(strobe_count);
        strobe();
        send_group();
        end_case(0);

        // Take the mark from the capture
        begin_case("1, tag_reached set with the count 8 strobes from the due strobe");
        count = strobe_count;
        push_symbol(count - 4'd10, 1'b1, 1'b1, 1'b1);
        send_group();
        end_case(1);

        begin_case("1, tag_reached clear with the count 8 strobes from the due strobe");
        count = strobe_count;
        push_symbol(count - 4'd10, 1'b0, 1'b0, 1'b0);
        send_group();
        end_case(1);

        // Count the due strobes in the tag queue, then 15 and 14 more strobes
        begin_case("2, due strobes counted in the first and second entry, 15 and 14 strobes before the groups");
        count = strobe_count;
        push_symbol(count - 4'd1, 1'b0, 1'b1, 1'b1);
        push_symbol(count, 1'b0, 1'b1, 1'b1);
        for (int step = 0; step < 16; step++)
            strobe();
        send_group();
        send_group();
        end_case(2);

        // Count the second symbol's due strobe once it has moved to the first entry. The first
        // symbol's due strobe comes after its due push, which leaves it to the tap bank.
        begin_case("2, due strobe counted in the first entry after the move");
        count = strobe_count;
        push_symbol(count - 4'd1, 1'b0, 1'b0, 1'b0);
        push_symbol(count, 1'b0, 1'b1, 1'b1);
        begin_plan(7);
        plan(40, count + 4'd1, -1, 1'b0);
        plan(80, count + 4'd2, -1, 1'b0);
        plan(120, count + 4'd3, -1, 1'b0);
        send_group();
        begin_plan(7);
        send_group();
        end_case(2);

        // Hold the due strobe for one cycle only, faster than the block steps the count, so that
        // only the register that holds the first carrier in that cycle can see it
        for (int offset = 0; offset < 8; offset++) begin
            begin_case($sformatf("3, due strobe for one cycle with the first carrier %0s", position_name[offset]));
            count = strobe_count;
            push_symbol(count - 4'd1, 1'b0, offset < 7, 1'b1);
            begin_plan(7);
            plan(offset, count + 4'd1, -1, 1'b0);
            plan(offset + 1, count + 4'd2, -1, 1'b0);
            send_group();
            end_case(1);
        end

        // Keep each first correction in the estimate queue behind the last one of the stream before
        begin_case("3, due strobe for 28 cycles with the first correction in the estimate queue");
        count = strobe_count;
        push_symbol(count - 4'd1, 1'b0, 1'b0, 1'b0);
        push_symbol(count, 1'b0, 1'b1, 1'b1);
        hold_at_last = 1'b1;
        send_group();
        begin_plan(76);
        plan(12, count + 4'd1, -1, 1'b0);
        plan(40, count + 4'd2, -1, 1'b0);
        plan(68, count + 4'd3, -1, 1'b0);
        plan(75, -1, 1, 1'b1);
        send_group();
        wait_cycles(16);
        count_pushes(2);

        begin_case("3, due strobe for one cycle with the first carrier in stage 7, entering the estimate queue");
        count = strobe_count;
        push_symbol(count - 4'd1, 1'b0, 1'b1, 1'b1);
        begin_plan(51);
        plan(6, count + 4'd1, -1, 1'b0);
        plan(7, count + 4'd2, -1, 1'b0);
        plan(50, -1, 1, 1'b1);
        send_group();
        wait_cycles(16);
        count_pushes(1);

        begin_case("3, due strobe in the last cycle of the first correction in the estimate queue");
        count = strobe_count;
        push_symbol(count - 4'd1, 1'b0, 1'b1, 1'b1);
        begin_plan(51);
        plan(49, count + 4'd1, -1, 1'b0);
        plan(50, count + 4'd2, 1, 1'b1);
        send_group();
        wait_cycles(16);
        count_pushes(1);

        begin_case("3, due strobe in the cycle that moves the first correction to the output register");
        count = strobe_count;
        push_symbol(count - 4'd1, 1'b0, 1'b1, 1'b1);
        begin_plan(51);
        plan(50, count + 4'd1, 1, 1'b0);
        plan(51, count + 4'd2, -1, 1'b0);
        send_group();
        end_case(1);

        // Count one strobe short of the due strobe
        begin_case("4, count one strobe short of the due strobe");
        count = strobe_count;
        push_symbol(count, 1'b0, 1'b0, 1'b0);
        strobe();
        send_group();
        end_case(1);

        // Leave the count 15 and 14 strobes ahead of the due strobes in 4 bits, never equal since the push
        begin_case("4, count 15 and 14 strobes ahead of the due strobes in 4 bits");
        count = strobe_count;
        push_symbol(count - 4'd4, 1'b0, 1'b0, 1'b0);
        push_symbol(count - 4'd3, 1'b0, 1'b0, 1'b0);
        for (int step = 0; step < 13; step++)
            strobe();
        send_group();
        send_group();
        end_case(2);

        // Check the whole run
        case_name = "run";
        if (order_events != 0)
            fail($sformatf("%0d carrier_order events, expected none", order_events));
        if (streams != total_pushes)
            fail($sformatf("%0d correction streams, but %0d due pushes", streams, total_pushes));
        if (later_checked != streams * (CARRIERS - 1))
            fail($sformatf("%0d later corrections checked, expected %0d", later_checked, streams * (CARRIERS - 1)));
        $display("case run: %0d due pushes, %0d correction streams, %0d later corrections checked, %0d cycles",
                 total_pushes, streams, later_checked, cycle);

        if (errors == 0)
            $display("DUE MARK PASS");
        else
            $display("DUE MARK FAIL, %0d errors", errors);
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #5000000;
        $display("DUE MARK FAIL, time-out");
        $finish;
    end

endmodule
