// Handshake checks

// Ready after the interval
// rx_tready must rise once 28 cycles have passed since the last accepted sample and the output
// register is free or being emptied. The case that matters is tx_tready low while tx_tvalid is
// low, which the port's own checks do not time under random backpressure.
module rx_ready_check (
    input logic clk,
    input logic reset_n,
    input logic sample_accept,
    input logic rx_tready,
    input logic tx_tvalid,
    input logic tx_tready
);

    logic [5:0] since_accept;
    logic       due;
    logic       idle_sink;
    int         seen = 0;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            since_accept <= '1;
            due <= 1'b0;
            idle_sink <= 1'b0;
        end else begin
            if (sample_accept)
                since_accept <= '0;
            else if (since_accept != '1)
                since_accept <= since_accept + 6'd1;
            due <= !sample_accept && since_accept >= 6'd25 && !rx_tready && (!tx_tvalid || tx_tready);
            idle_sink <= !tx_tvalid && !tx_tready;
        end
    end

    always_ff @(posedge clk) begin
        if (reset_n && due) begin
            if (idle_sink)
                seen++;
            if (!rx_tready)
                $error("MUTANT CHECK ready: rx_tready low after the interval with the output register free");
        end
    end

    final $display("MUTANT CHECK ready: %0d cycles with an idle sink checked", seen);

endmodule

// Four-phase loop
// The request rises only while the synchronized acknowledge is low and falls only while it is
// high, so every clk-side capture sees a request that the word stands still under.
module loop_handshake_check (
    input logic clk,
    input logic reset_n,
    input logic request,
    input logic acknowledge
);

    logic started = 1'b0;
    logic request_before;
    logic acknowledge_before;
    int   edges = 0;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            started <= 1'b0;
        end else begin
            if (started && request != request_before) begin
                edges++;
                if (acknowledge_before != request_before)
                    $error("MUTANT CHECK loop %m: request %s while the acknowledge is %b",
                           request ? "rose" : "fell", acknowledge_before);
            end
            started <= 1'b1;
        end
        request_before <= request;
        acknowledge_before <= acknowledge;
    end

    final $display("MUTANT CHECK loop %m: %0d request edges checked", edges);

endmodule

// Loop words under resets
// The window runs from the request's rise until the acknowledge is low and the other side has
// seen the request low at three of its edges, the third for a first synchronizer stage that
// resolves late, or at one edge in its own reset. After a reset of the word's domain the count
// starts again at the next edge of the word's clock, because that reset can fall anywhere in the
// cycle before it with the same effect.
module loop_word_check #(
    parameter int    WIDTH = 1,
    parameter string CLOCK = "",
    parameter string RESET = "",
    parameter string CAPTURE_CLOCK = "",
    parameter string CAPTURE_RESET = "",
    parameter string SWEEP = "",
    parameter string CAPTURE_SWEEP = "",
    parameter string REACHED = "",
    parameter string REACHED_BOTH = "",
    parameter string CAPTURE_REACHED = "",
    parameter string CAPTURE_REACHED_BOTH = ""
) (
    input logic             clk,
    input logic             reset_n,
    input logic             capture_clk,
    input logic             capture_reset_n,
    input logic             test_mode,
    input logic             request,
    input logic             acknowledge,
    input logic [WIDTH-1:0] word
);

    localparam int POSITIONS = 32;

    string            test_name;
    real              period;
    logic             started = 1'b0;
    logic             open = 1'b0;
    logic             fresh = 1'b0;
    logic             restart = 1'b0;
    logic [WIDTH-1:0] held;
    int               low_edges = 0;
    int               windows = 0;
    int               edges = 0;
    int               cycle = POSITIONS;
    int               capture_cycle = POSITIONS;
    logic             disturbed = 1'b1;
    int               shortest = POSITIONS;
    int               capture_shortest = POSITIONS;
    int               longest = 0;
    int               capture_longest = 0;
    int               resets [POSITIONS];
    int               capture_resets [POSITIONS];
    string            own_missed;
    string            capture_missed;

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("period_ns=%f", period))
            period = 0.0;
        for (int position = 0; position < POSITIONS; position++) begin
            resets[position] = 0;
            capture_resets[position] = 0;
        end
    end

    // Open the window at the rise and hold the word at the next edge of either clock
    // A rise inside an open window keeps the old word, so a reload before the close is caught.
    always @(posedge request) begin
        if (started && !test_mode) begin
            if (!open) begin
                open = 1'b1;
                fresh = 1'b1;
                windows++;
            end
            low_edges = 0;
            if (!disturbed && cycle < POSITIONS) begin
                shortest = cycle < shortest ? cycle : shortest;
                longest = cycle > longest ? cycle : longest;
                capture_shortest = capture_cycle < capture_shortest ? capture_cycle : capture_shortest;
                capture_longest = capture_cycle > capture_longest ? capture_cycle : capture_longest;
            end
            cycle = 0;
            capture_cycle = 0;
            disturbed = !capture_reset_n;
        end
    end

    // Check the word at each edge of its own clock
    always @(posedge clk) begin
        if (!reset_n)
            started = 1'b1;
        if (restart) begin
            low_edges = 0;
            restart = 1'b0;
        end
        if (test_mode) begin
            open = 1'b0;
        end else if (open && fresh) begin
            held = word;
            fresh = 1'b0;
        end else if (open) begin
            edges++;
            if (word !== held) begin
                $error("MUTANT CHECK word %m: word changed from %h to %h while the %s side can capture",
                       held, word, CAPTURE_CLOCK);
                held = word;
            end
        end
        if (cycle < POSITIONS)
            cycle++;
    end

    // Check the word at each edge of the capturing clock and close the window
    always @(posedge capture_clk) begin
        if (test_mode) begin
            open = 1'b0;
        end else if (open) begin
            edges++;
            if (fresh) begin
                held = word;
                fresh = 1'b0;
            end else if (word !== held) begin
                $error("MUTANT CHECK word %m: %s edge saw the word changed from %h to %h",
                       CAPTURE_CLOCK, held, word);
                held = word;
            end
            if (request)
                low_edges = 0;
            else if (!capture_reset_n)
                low_edges = 3;
            else
                low_edges++;
            if (!request && !acknowledge && !restart && low_edges >= 3)
                open = 1'b0;
        end
        if (capture_cycle < POSITIONS)
            capture_cycle++;
    end

    // Count each reset by the cycle of its own clock in the transfer where it is asserted
    // A reset of the word's domain also restarts the count of edges with the request low.
    always @(negedge reset_n) begin
        restart = open;
        if (started) begin
            disturbed = 1'b1;
            resets[cycle < POSITIONS ? cycle : POSITIONS - 1]++;
        end
    end

    always @(negedge capture_reset_n) begin
        if (started) begin
            disturbed = 1'b1;
            capture_resets[capture_cycle < POSITIONS ? capture_cycle : POSITIONS - 1]++;
        end
    end

    // List the counts of the cycles of a transfer and what came later
    function automatic string counts(int values [POSITIONS], int length);
        string text;
        int    later = 0;
        text = $sformatf("cycle 0 to %0d of a transfer", length - 1);
        for (int position = 0; position < POSITIONS; position++)
            if (position < length)
                text = {text, $sformatf(" %0d", values[position])};
            else
                later += values[position];
        return {text, $sformatf(", later or outside %0d", later)};
    endfunction

    // Name the listed cycles that saw no reset
    function automatic string missed(string cycles, int values [POSITIONS]);
        string text = "";
        int    position = -1;
        for (int index = 0; index <= cycles.len(); index++) begin
            if (index < cycles.len() && cycles[index] >= "0" && cycles[index] <= "9") begin
                position = (position < 0 ? 0 : 10 * position) + (cycles[index] - "0");
            end else if (position >= 0) begin
                if (position >= POSITIONS || values[position] == 0)
                    text = {text, $sformatf(" %0d", position)};
                position = -1;
            end
        end
        return text;
    endfunction

    // Require the cycles that the run's sweep reaches
    // The lists hold for the bench at a clk period of 8.0 ns and the default hclk phase.
    final begin
        $display("MUTANT CHECK word %m: %0d edges checked in %0d windows, whole transfers of %0d to %0d %s and %0d to %0d %s cycles",
                 edges, windows, shortest, longest, CLOCK, capture_shortest, capture_longest, CAPTURE_CLOCK);
        $display("MUTANT CHECK word %m %s by %s %s", RESET, CLOCK, counts(resets, longest));
        $display("MUTANT CHECK word %m %s by %s %s", CAPTURE_RESET, CAPTURE_CLOCK, counts(capture_resets, capture_longest));
        if (test_name == SWEEP || test_name == CAPTURE_SWEEP || test_name == "reset_both") begin
            if (period != 8.0 || $test$plusargs("seed="))
                $error("MUTANT CHECK word %m: the cycles to reach are listed for +period_ns=8.0 without +seed");
            own_missed = missed(test_name == SWEEP ? REACHED : test_name == "reset_both" ? REACHED_BOTH : "", resets);
            capture_missed = missed(test_name == CAPTURE_SWEEP ? CAPTURE_REACHED :
                                    test_name == "reset_both" ? CAPTURE_REACHED_BOTH : "", capture_resets);
            if (own_missed != "" || capture_missed != "")
                $error("MUTANT CHECK word %m: %s run without %s in %s cycle%s and without %s in %s cycle%s",
                       test_name, RESET, CLOCK, own_missed == "" ? " none" : own_missed,
                       CAPTURE_RESET, CAPTURE_CLOCK, capture_missed == "" ? " none" : capture_missed);
        end
    end

endmodule


// Carrier slots
// carrier_tready falls outside the 7 edges after a tlast beat only while the estimate path holds
// 10 carriers: its queue of 9 and the output register. The check keeps an upper bound on the
// slots held, taken from the ports alone. A slot is taken at every edge with carrier_tready
// high. It is freed at the next edge unless that edge transfers an active bin, and otherwise at
// the edge after the correction is taken. Carriers of a group that streams no corrections are
// freed two edges after they are accepted, which the bound does not know, so it can only be
// high there. Once no active bin has been accepted and estimate_tvalid has been low for 16
// edges, the path is empty and the bound is exact again: one slot for a carrier_tready edge.
// carrier_tready must then be high after every edge that leaves fewer than 10 slots held
// outside the settling edges. Test mode opens every clock gate, which is not a functional mode,
// so the check holds its reset while test_mode is high.
module carrier_slot_check (
    input logic        clk,
    input logic        reset_n,
    input logic        test_mode,
    input logic        carrier_tvalid,
    input logic        carrier_tready,
    input logic [10:0] carrier_tuser,
    input logic        carrier_tlast,
    input logic        estimate_tvalid,
    input logic        estimate_tready
);

    localparam int SLOTS = 10;
    localparam int SETTLE = 7;
    localparam int QUIET = 16;

    logic enabled;
    logic active_bin;
    logic active_transfer;
    logic ready_before;
    logic active_before;
    logic taken_before;
    logic expect_ready;
    int   held;
    int   held_next;
    int   settle;
    int   settle_next;
    int   quiet;
    int   quiet_next;
    int   checked = 0;
    int   nine_held = 0;

    assign enabled = reset_n && !test_mode;
    assign active_bin = ((carrier_tuser != 11'd0) && (carrier_tuser <= 11'd768)) || (carrier_tuser >= 11'd1280);
    assign active_transfer = carrier_tvalid && carrier_tready && active_bin;

    always_comb begin
        held_next = held + int'(carrier_tready) - int'(ready_before && !active_before) - int'(taken_before);
        settle_next = (carrier_tvalid && carrier_tready && carrier_tlast) ? SETTLE : settle - int'(settle != 0);
        quiet_next = (active_transfer || estimate_tvalid) ? 0 : (quiet < QUIET ? quiet + 1 : QUIET);
        if (quiet_next == QUIET)
            held_next = int'(carrier_tready);
    end

    always_ff @(posedge clk or negedge enabled) begin
        if (!enabled) begin
            ready_before <= 1'b0;
            active_before <= 1'b0;
            taken_before <= 1'b0;
            expect_ready <= 1'b0;
            held <= 0;
            settle <= 0;
            quiet <= 0;
        end else begin
            ready_before <= carrier_tready;
            active_before <= active_transfer;
            taken_before <= estimate_tvalid && estimate_tready;
            expect_ready <= held_next < SLOTS && settle_next == 0;
            held <= held_next;
            settle <= settle_next;
            quiet <= quiet_next;
        end
    end

    always_ff @(posedge clk) begin
        if (enabled && expect_ready) begin
            checked++;
            if (held == SLOTS - 1)
                nine_held++;
            if (!carrier_tready)
                $error("MUTANT CHECK slots: carrier_tready low with %0d of %0d slots held at most", held, SLOTS);
        end
        if (enabled && held_next < 0)
            $error("MUTANT CHECK slots: more slots freed than taken");
    end

    final $display("MUTANT CHECK slots: %0d edges with fewer than %0d slots held checked, %0d of them with %0d held",
                   checked, SLOTS, nine_held, SLOTS - 1);

endmodule


bind sample_path rx_ready_check u_rx_ready_check (
    .clk(clk),
    .reset_n(reset_n),
    .sample_accept(sample_accept),
    .rx_tready(rx_tready),
    .tx_tvalid(tx_tvalid),
    .tx_tready(tx_tready)
);

bind registers loop_handshake_check u_control_loop_check (
    .clk(hclk),
    .reset_n(hresetn),
    .request(control_request),
    .acknowledge(control_acknowledge_sync)
);

bind registers loop_handshake_check u_status_loop_check (
    .clk(clk),
    .reset_n(reset_n),
    .request(status_request),
    .acknowledge(status_acknowledge_sync)
);

// Give the cycles that each reset run reaches
// The AHB accesses after each hresetn pulse alternate between four and three, so the hresetn
// sweep keeps one parity against transfers of 8 hclk cycles and reaches every other cycle.
bind registers loop_word_check #(
    .WIDTH(5),
    .CLOCK("hclk"),
    .RESET("hresetn"),
    .CAPTURE_CLOCK("clk"),
    .CAPTURE_RESET("rst_n"),
    .SWEEP("reset_hclk"),
    .CAPTURE_SWEEP("reset_clk"),
    .REACHED("0 2 4 6"),
    .REACHED_BOTH("0 1 2 3 4 5 6 7"),
    .CAPTURE_REACHED("2 4 5 7 9 10 12 15 19 20"),
    .CAPTURE_REACHED_BOTH("1 2 4 5 6 10 11 12 14 15 16 17 18 19")
) u_control_word_check (
    .clk(hclk),
    .reset_n(hresetn),
    .capture_clk(clk),
    .capture_reset_n(reset_n),
    .test_mode(test_mode),
    .request(control_request),
    .acknowledge(control_acknowledge_sync),
    .word(control_word)
);

bind registers loop_word_check #(
    .WIDTH(22),
    .CLOCK("clk"),
    .RESET("rst_n"),
    .CAPTURE_CLOCK("hclk"),
    .CAPTURE_RESET("hresetn"),
    .SWEEP("reset_clk"),
    .CAPTURE_SWEEP("reset_hclk"),
    .REACHED("0 1 3 5 6 8 10 11 13 15 16 18"),
    .REACHED_BOTH("0 2 6 7 8 10 12 14 16 18 19"),
    .CAPTURE_REACHED("1 3 5 7"),
    .CAPTURE_REACHED_BOTH("0 1 2 3 4 5 6 7 8")
) u_status_word_check (
    .clk(clk),
    .reset_n(reset_n),
    .capture_clk(hclk),
    .capture_reset_n(hresetn),
    .test_mode(test_mode),
    .request(status_request),
    .acknowledge(status_acknowledge_sync),
    .word(status_word)
);

bind melitaea carrier_slot_check u_carrier_slot_check (
    .clk(clk),
    .reset_n(reset_n),
    .test_mode(test_mode),
    .carrier_tvalid(carrier_tvalid),
    .carrier_tready(carrier_tready),
    .carrier_tuser(carrier_tuser),
    .carrier_tlast(carrier_tlast),
    .estimate_tvalid(estimate_tvalid),
    .estimate_tready(estimate_tready)
);
