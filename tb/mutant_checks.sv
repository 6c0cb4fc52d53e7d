// Checks behind the unseen mutants

// Spurious last_step
// Reads between walks leave read_address at 23. last_step then matters only with walk_enable or
// first_step, and both are low four cycles after any idle cycle at address 23.
module walk_last_check (
    input logic       clk,
    input logic       reset_n,
    input logic       read_enable,
    input logic [4:0] read_address,
    input logic       walk_enable,
    input logic       first_step
);

    logic [3:0] idle_last;
    int         seen = 0;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            idle_last <= '0;
        else
            idle_last <= {idle_last[2:0], !read_enable && read_address == 5'd23};
    end

    always_ff @(posedge clk) begin
        if (reset_n && idle_last[3]) begin
            seen++;
            if (walk_enable || first_step)
                $error("MUTANT CHECK walk: last_step used four cycles after an idle cycle at address 23");
        end
    end

    final $display("MUTANT CHECK walk: %0d idle cycles at address 23 checked", seen);

endmodule

// Read data of the active bank
// A tap is loaded two cycles after the read of its bank, and the loader writes only the shadow
// bank. Count the cycles in which bank 0 would hold write-through data if a write raised A_REN,
// and check that no tap load of lanes 0 and 1 meets one.
module tap_read_check (
    input logic clk,
    input logic reset_n,
    input logic bank_enable,
    input logic bank_write,
    input logic active_bank,
    input logic taps_valid,
    input logic tap_load
);

    logic last_write;
    logic stale;
    int   loads = 0;

    // Remember whether the latest access to bank 0 two cycles back was a write
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            last_write <= 1'b0;
            stale <= 1'b0;
        end else begin
            if (bank_enable)
                last_write <= bank_write;
            stale <= last_write;
        end
    end

    always_ff @(posedge clk) begin
        if (reset_n && tap_load && !active_bank && taps_valid) begin
            loads++;
            if (stale)
                $error("MUTANT CHECK taps: a tap of bank 0 loaded after a write to bank 0 without a read between");
        end
    end

    final $display("MUTANT CHECK taps: %0d tap loads from bank 0 checked", loads);

endmodule

// Macro output between reads
// With A_REN low on every write, A_DOUT changes only after a read, so a read register that loads
// in every cycle holds the same value from the first read on.
module sram_read_check #(
    parameter int WIDTH = 64
) (
    input logic             clk,
    input logic             read_request,
    input logic             write,
    input logic [WIDTH-1:0] macro_data
);

    logic             requested = 1'b0;
    logic             read_once = 1'b0;
    logic [WIDTH-1:0] data_before;
    int               idle = 0;

    always_ff @(posedge clk) begin
        if (read_request && write)
            $error("MUTANT CHECK sram: read and write requested in one cycle");
        if (read_once && !requested) begin
            idle++;
            if (macro_data !== data_before)
                $error("MUTANT CHECK sram: A_DOUT changed without a read");
        end
        read_once <= read_once || requested;
        requested <= read_request;
        data_before <= macro_data;
    end

    final $display("MUTANT CHECK sram %m: %0d cycles without a read checked", idle);

endmodule

// Clock edges in reset
// Every reset of a synchronizer must see a clock edge, which loads the cleared first stage into
// the second, so that its own reset of the second stage changes nothing.
module synchronizer_reset_check (
    input logic clk,
    input logic reset_n
);

    int edges = 0;
    int resets = 0;

    always @(posedge clk) begin
        if (!reset_n)
            edges++;
    end

    always @(posedge reset_n) begin
        if ($realtime > 0) begin
            resets++;
            if (edges < 1)
                $error("MUTANT CHECK synchronizer %m: reset released without a clock edge");
        end
        edges = 0;
    end

    final $display("MUTANT CHECK synchronizer %m: %0d resets checked", resets);

endmodule

bind walk_control walk_last_check u_walk_last_check (
    .clk(clk),
    .reset_n(reset_n),
    .read_enable(read_enable),
    .read_address(read_address),
    .walk_enable(walk_enable[0]),
    .first_step(first_step[0])
);

bind melitaea tap_read_check u_tap_read_check (
    .clk(clk),
    .reset_n(reset_n),
    .bank_enable(u_tap_bank.bank_enable[0]),
    .bank_write(u_tap_bank.bank_write[0]),
    .active_bank(u_tap_bank.active_bank),
    .taps_valid(u_tap_bank.taps_valid),
    .tap_load(u_walk_control.tap_load[0])
);

bind sram_512x64 sram_read_check u_sram_read_check (
    .clk(clk),
    .read_request(read_request),
    .write(write),
    .macro_data(macro_data)
);

bind sram_64x64 sram_read_check u_sram_read_check (
    .clk(clk),
    .read_request(read_request),
    .write(write),
    .macro_data(macro_data)
);

bind synchronizer synchronizer_reset_check u_synchronizer_reset_check (
    .clk(clk),
    .reset_n(reset_n)
);
