// ---------------------------------------------------------------------------
// mtd_slice.v   registered valid-ready slice and delay line
// ---------------------------------------------------------------------------
`default_nettype none

// ===========================================================================
// Valid-ready register slice
// ===========================================================================
// Every output is a register, so a slice cuts the data, valid and ready paths
// alike at full throughput. The data registers take no reset, because the
// valid bits guard them and a reset in their cone lengthens the data path.

module mtd_slice #(
    parameter WIDTH = 32
) (
    input  wire             clk,
    input  wire             reset,

    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,

    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    reg             main_valid;
    reg [WIDTH-1:0] main_data;
    reg             skid_valid;
    reg [WIDTH-1:0] skid_data;

    wire main_free = !main_valid || out_ready;

    always @(posedge clk)
        if (reset) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (main_free) begin
            main_valid <= skid_valid || in_valid;
            skid_valid <= 1'b0;
        end else if (in_valid && !skid_valid) begin
            skid_valid <= 1'b1;
        end

    always @(posedge clk) begin
        if (main_free)
            main_data <= skid_valid ? skid_data : in_data;
        if (!skid_valid)
            skid_data <= in_data;
    end

    assign in_ready  = !skid_valid;
    assign out_valid = main_valid;
    assign out_data  = main_data;

endmodule

// ===========================================================================
// Delay line
// ===========================================================================
// Only the valid bit is reset, for the same reason as above.

module mtd_delay #(
    parameter WIDTH  = 32,
    parameter STAGES = 2
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_data,
    output wire             out_valid,
    output wire [WIDTH-1:0] out_data
);

    reg  [STAGES-1:0]           valid;
    reg  [STAGES*WIDTH-1:0]     data;
    // The oldest stage of each shift vector falls off the end
    /* verilator lint_off UNUSEDSIGNAL */
    wire [STAGES:0]             valid_next = {valid, in_valid};
    wire [(STAGES+1)*WIDTH-1:0] data_next  = {data, in_data};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk)
        if (reset)
            valid <= {STAGES{1'b0}};
        else
            valid <= valid_next[STAGES-1:0];

    always @(posedge clk)
        data <= data_next[STAGES*WIDTH-1:0];

    assign out_valid = valid[STAGES-1];
    assign out_data  = data[STAGES*WIDTH-1 -: WIDTH];

endmodule

`default_nettype wire
