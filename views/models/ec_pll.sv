// ============================================================
// ec_pll.sv   Behavioural model of the PLL black box
// ============================================================

`timescale 1ps / 1ps

module ec_pll (
    input  logic       REF_CLK,
    input  logic       RESET,
    input  logic [7:0] TRIM,
    output logic       CLK_OUT,
    output logic       LOCK
);

    // TRIM tunes the analog loop and has no effect here.
    localparam logic [5:0] LOCK_CYCLES = 6'd32;
    localparam int         MULTIPLIER  = 10;

    // Reference period
    time  last_edge;
    time  ref_period;
    logic edge_seen;

    always @(posedge REF_CLK) begin
        if (edge_seen) begin
            ref_period <= $time - last_edge;
        end
        last_edge <= $time;
        edge_seen <= 1'b1;
    end

    // Lock after a fixed count of reference cycles
    logic [5:0] lock_count;
    logic       locked;

    always @(posedge REF_CLK or posedge RESET) begin
        if (RESET) begin
            lock_count <= '0;
            locked     <= 1'b0;
        end else if (lock_count != LOCK_CYCLES) begin
            lock_count <= lock_count + 6'd1;
            locked     <= (lock_count == LOCK_CYCLES - 6'd1);
        end
    end

    // Output oscillator, started low on each lock
    logic oscillator;
    time  half_period;

    initial begin
        edge_seen  = 1'b0;
        lock_count = '0;
        locked     = 1'b0;
        oscillator = 1'b0;
    end

    always begin
        wait (locked);
        half_period = ref_period / (2 * MULTIPLIER);
        while (locked) begin
            #(half_period);
            oscillator = locked && !oscillator;
        end
        oscillator = 1'b0;
    end

    assign LOCK    = locked;
    assign CLK_OUT = oscillator && locked;

endmodule
