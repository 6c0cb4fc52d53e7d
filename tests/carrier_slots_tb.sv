// Carrier processor slot testbench
// carrier_tready against the 10 slots of the estimate path, at the ports that melitaea takes
// straight from the carrier processor: carrier_ and estimate_

`timescale 1ns/1ps

module carrier_slots_tb;

    localparam int CARRIERS = 1536;
    localparam int BINS = 2048;
    localparam int SLOTS = 10;
    localparam int SETTLE = 7;
    localparam int SAMPLE_INTERVAL = 28;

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
    logic        due_push;
    logic [3:0]  due_strobe;
    logic        due_reached;
    logic        carrier_order_event;

    int    edge_count = 0;
    int    errors = 0;
    string case_name = "reset";

    // Port events, counted at each edge
    int carriers_taken = 0;
    int active_taken = 0;
    int corrections = 0;
    int streams = 0;
    int stream_beats = 0;
    int order_events = 0;
    int last_take_edge = -1;
    int tlast_edge = -1;
    int settle_left = 0;
    int settle_checked = 0;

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
        .tag_reached(1'b0),
        .strobe_count(4'd0),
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
        $display("ERROR %s, edge %0d: %s", case_name, edge_count, text);
    endfunction

    function automatic bit is_active(logic [10:0] bin);
        return (bin != 11'd0 && bin <= 11'd768) || bin >= 11'd1280;
    endfunction

    // Count the transfers of each edge and check carrier_tready at the 7 edges after a tlast beat
    always @(posedge clk) begin
        if (reset_n) begin
            edge_count++;
            if (settle_left > 0) begin
                settle_checked++;
                if (carrier_tready)
                    fail($sformatf("carrier_tready high %0d edges after a tlast beat", SETTLE + 1 - settle_left));
                settle_left--;
            end
            if (carrier_tvalid && carrier_tready) begin
                carriers_taken++;
                if (is_active(carrier_tuser))
                    active_taken++;
                if (carrier_tlast) begin
                    settle_left = SETTLE;
                    tlast_edge = edge_count;
                end
            end
            if (estimate_tvalid && estimate_tready) begin
                corrections++;
                stream_beats++;
                last_take_edge = edge_count;
                if (estimate_tlast) begin
                    if (stream_beats != CARRIERS)
                        fail($sformatf("correction stream of %0d beats, expected %0d", stream_beats, CARRIERS));
                    streams++;
                    stream_beats = 0;
                end
            end
            if (carrier_order_event)
                order_events++;
        end
    end

    task automatic wait_cycles(int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic push_tag(logic [5:0] value);
        tag_push = 1'b1;
        tag = value;
        @(negedge clk);
        tag_push = 1'b0;
        tag = '0;
        wait_cycles(SAMPLE_INTERVAL);
    endtask

    // Offer one bin and hold it until an edge takes it; return the edges it was offered
    task automatic offer(logic [10:0] bin, bit last, output int offered);
        offered = 0;
        carrier_tvalid = 1'b1;
        carrier_tuser = bin;
        carrier_tdata = {10'(3 * bin + 17), 10'(bin - 40)};
        carrier_tlast = last;
        forever begin
            offered++;
            @(posedge clk);
            if (carrier_tready) begin
                @(negedge clk);
                break;
            end
            @(negedge clk);
            if (offered > 400) begin
                fail($sformatf("bin %0d not taken for 400 edges", bin));
                break;
            end
        end
        carrier_tvalid = 1'b0;
        carrier_tlast = 1'b0;
    endtask

    // Bin of a group: every bin from 0, or the active bins only
    function automatic logic [10:0] group_bin(int index, bit every_bin);
        if (every_bin)
            return 11'(index);
        return (index < 768) ? 11'(index + 1) : 11'(index + 512);
    endfunction

    // Offer a whole group in every cycle and require each bin taken at the edge it is offered
    task automatic offer_group(bit every_bin);
        int offered;
        int waits;
        int total;
        total = every_bin ? BINS : CARRIERS;
        waits = 0;
        for (int index = 0; index < total; index++) begin
            offer(group_bin(index, every_bin), index == total - 1, offered);
            waits += offered - 1;
        end
        $display("case %s: %0d edges without a transfer", case_name, waits);
        if (waits != 0)
            fail($sformatf("%0d edges with carrier_tready low while bins were offered in every cycle", waits));
    endtask

    // Wait until the estimate path is empty and the corrections of the case are counted
    task automatic drain(int expected_corrections, int start_corrections);
        estimate_tready = 1'b1;
        wait_cycles(16);
        while (estimate_tvalid)
            @(negedge clk);
        wait_cycles(16);
        if (corrections - start_corrections != expected_corrections)
            fail($sformatf("%0d corrections taken, expected %0d", corrections - start_corrections,
                           expected_corrections));
    endtask

    function automatic void begin_case(string name);
        case_name = name;
        $display("case %s", name);
    endfunction

    initial begin
        int offered;
        int count;
        int start_active;
        int start_corrections;
        int take_edge;
        int hold_index;

        $display("carrier processor slots");
        #1;
        reset_n = 1'b0;
        wait_cycles(4);
        reset_n = 1'b1;
        wait_cycles(4);

        // A phase reference symbol, which streams no corrections
        begin_case("phase reference, every bin offered in every cycle with estimate_tready low");
        estimate_tready = 1'b0;
        start_corrections = corrections;
        push_tag(6'b110000);
        offer_group(1'b1);
        drain(0, start_corrections);

        // 1. Carriers in every cycle with estimate_tready high
        begin_case("1, active carriers offered in every cycle with estimate_tready high");
        start_corrections = corrections;
        push_tag(6'b100001);
        offer_group(1'b0);
        drain(CARRIERS, start_corrections);

        // 2. estimate_tready low from the first carrier, then one correction taken
        begin_case("2, estimate_tready low from the first carrier");
        start_corrections = corrections;
        push_tag(6'b100010);
        estimate_tready = 1'b0;
        start_active = active_taken;
        carrier_tvalid = 1'b1;
        count = 0;
        for (int edge_index = 0; edge_index < 60; edge_index++) begin
            carrier_tuser = group_bin(count, 1'b0);
            carrier_tlast = 1'b0;
            @(posedge clk);
            if (carrier_tready)
                count++;
            @(negedge clk);
        end
        $display("case %s: %0d carriers taken in 60 edges, estimate_tvalid %0b, carrier_tready %0b",
                 case_name, active_taken - start_active, estimate_tvalid, carrier_tready);
        if (active_taken - start_active != SLOTS)
            fail($sformatf("%0d carriers taken with estimate_tready low, expected %0d", active_taken - start_active,
                           SLOTS));
        if (!estimate_tvalid)
            fail("no correction offered");

        // Take one correction, then look at the edges after it
        estimate_tready = 1'b1;
        @(posedge clk);
        take_edge = edge_count;
        if (carrier_tready)
            count++;
        @(negedge clk);
        estimate_tready = 1'b0;
        for (int after = 1; after <= 6; after++) begin
            carrier_tuser = group_bin(count, 1'b0);
            @(posedge clk);
            if (carrier_tready) begin
                count++;
                $display("case %s: carrier taken %0d edges after the correction", case_name, after);
                if (after != 2)
                    fail($sformatf("carrier taken %0d edges after one correction, expected 2", after));
            end else if (after == 2) begin
                fail("carrier_tready low at the second edge after one correction was taken");
            end
            @(negedge clk);
        end
        if (active_taken - start_active != SLOTS + 1)
            fail($sformatf("%0d carriers taken after one correction, expected %0d", active_taken - start_active,
                           SLOTS + 1));

        // Send the rest with estimate_tready high
        estimate_tready = 1'b1;
        carrier_tvalid = 1'b0;
        for (int index = count; index < CARRIERS; index++)
            offer(group_bin(index, 1'b0), index == CARRIERS - 1, offered);
        drain(CARRIERS, start_corrections);

        // 3. Every bin, estimate_tready low from the fifth active carrier before the gap of dropped
        // bins, with the path empty: the dropped bins hold no slot
        begin_case("3, every bin offered, estimate_tready low from bin 764");
        start_corrections = corrections;
        push_tag(6'b100011);
        for (int index = 0; index < 764; index++)
            offer(group_bin(index, 1'b1), 1'b0, offered);
        drain(763, start_corrections);
        estimate_tready = 1'b0;
        start_active = active_taken;
        hold_index = -1;
        for (int index = 764; index < BINS; index++) begin
            carrier_tvalid = 1'b1;
            carrier_tuser = group_bin(index, 1'b1);
            carrier_tlast = 1'b0;
            @(posedge clk);
            if (!carrier_tready) begin
                hold_index = index;
                @(negedge clk);
                break;
            end
            @(negedge clk);
        end
        $display("case %s: %0d active carriers taken, bin %0d held", case_name, active_taken - start_active,
                 hold_index);
        if (hold_index != 1285)
            fail($sformatf("carrier_tready first low at bin %0d, expected 1285", hold_index));
        wait_cycles(20);
        if (active_taken - start_active != SLOTS)
            fail($sformatf("%0d active carriers taken with estimate_tready low, expected %0d",
                           active_taken - start_active, SLOTS));
        estimate_tready = 1'b1;
        carrier_tvalid = 1'b0;
        for (int index = hold_index; index < BINS; index++)
            offer(group_bin(index, 1'b1), index == BINS - 1, offered);
        drain(CARRIERS - 763, start_corrections + 763);

        // 4. A group with no tag waiting is accepted and dropped
        begin_case("4, a group with no tag waiting, estimate_tready low");
        start_corrections = corrections;
        estimate_tready = 1'b0;
        offer_group(1'b1);
        drain(0, start_corrections);

        // Check the whole run
        case_name = "run";
        if (order_events != 0)
            fail($sformatf("%0d carrier_order events, expected none", order_events));
        if (streams != 3)
            fail($sformatf("%0d correction streams, expected 3", streams));
        if (settle_checked != 5 * SETTLE)
            fail($sformatf("%0d settling edges checked, expected %0d", settle_checked, 5 * SETTLE));
        $display("case run: %0d correction streams, %0d settling edges checked, %0d edges", streams,
                 settle_checked, edge_count);

        if (errors == 0)
            $display("CARRIER SLOTS PASS");
        else
            $display("CARRIER SLOTS FAIL, %0d errors", errors);
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #5000000;
        $display("CARRIER SLOTS FAIL, time-out");
        $finish;
    end

endmodule
