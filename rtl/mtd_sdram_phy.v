// ---------------------------------------------------------------------------
// mtd_sdram_phy.v   SDRAM I/O registers and forwarded clock
// ---------------------------------------------------------------------------
`default_nettype none
`include "mtd_defs.vh"

// The input delay exists only in the I/O cells
/* verilator lint_off UNUSEDPARAM */
module mtd_sdram_phy #(
    parameter DQ_INPUT_DELAY = 0
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        sdram_fwd_clk,

    // controller side
    input  wire        cke,
    input  wire        cs_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [1:0]  ba,
    input  wire [11:0] addr,
    input  wire [3:0]  dqm,
    input  wire [31:0] dq_out,
    input  wire        dq_oe,
    output wire [31:0] dq_in,

    // pins
    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [11:0] sdram_addr,
    output wire [3:0]  sdram_dqm,
    inout  wire [31:0] sdram_dq
);
/* verilator lint_on UNUSEDPARAM */

    // Control outputs as one vector with their reset values. Reset leaves
    // the part deselected with every byte masked, so a write burst cut by a
    // reset stores nothing.
    localparam CONTROL_BITS = 23;
    localparam [CONTROL_BITS-1:0] CONTROL_RESET = {1'b1, 4'b1111, 2'b00, 12'h000, 4'b1111};

    wire [CONTROL_BITS-1:0] control_in = {cke, cs_n, ras_n, cas_n, we_n, ba, addr, dqm};
    wire [CONTROL_BITS-1:0] control_pin;

    assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
            sdram_ba, sdram_addr, sdram_dqm} = control_pin;

    genvar i;

`ifdef SYNTHESIS
    // ========================================================================
    // ECP5 I/O logic
    // ========================================================================
    // Every register below is instantiated so that it is packed into the
    // IOLOGIC of its pin. Inferred tristate registers are merged by
    // synthesis and then cannot be packed. The resets are synchronous, so a
    // reset never moves a pin inside the SDRAM's setup window.

    // forwarded clock
    ODDRX1F clock_out (
        .SCLK (sdram_fwd_clk),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (sdram_clk)
    );

    // command, address and mask
    generate
        for (i = 0; i < CONTROL_BITS; i = i + 1) begin : control
            if (CONTROL_RESET[i]) begin : set
                OFS1P3JX register (.SCLK(clk), .SP(1'b1), .PD(reset), .D(control_in[i]), .Q(control_pin[i]));
            end else begin : clear
                OFS1P3IX register (.SCLK(clk), .SP(1'b1), .CD(reset), .D(control_in[i]), .Q(control_pin[i]));
            end
        end
    endgenerate

    // data
    generate
        for (i = 0; i < 32; i = i + 1) begin : dq
            wire pad_out;
            wire pad_tristate;
            wire pad_in;
            wire capture_in;

            OFS1P3IX output_register   (.SCLK(clk), .SP(1'b1), .CD(reset), .D(dq_out[i]), .Q(pad_out));
            OFS1P3JX tristate_register (.SCLK(clk), .SP(1'b1), .PD(reset), .D(!dq_oe),    .Q(pad_tristate));

            BB pad (.I(pad_out), .T(pad_tristate), .O(pad_in), .B(sdram_dq[i]));

            if (DQ_INPUT_DELAY > 0) begin : delayed
                DELAYG #(
                    .DEL_MODE  ("USER_DEFINED"),
                    .DEL_VALUE (DQ_INPUT_DELAY)
                ) input_delay (
                    .A (pad_in),
                    .Z (capture_in)
                );
            end else begin : direct
                assign capture_in = pad_in;
            end

            IFS1P3IX input_register (.SCLK(clk), .SP(1'b1), .CD(reset), .D(capture_in), .Q(dq_in[i]));
        end
    endgenerate

`else
    // ========================================================================
    // Simulation equivalent
    // ========================================================================
    reg [CONTROL_BITS-1:0] control_register;
    reg [31:0]             output_register;
    reg [31:0]             tristate_register;
    reg [31:0]             input_register;

    // The I/O registers start at their reset values when the device is
    // configured, as the global set and reset of the cells does.
    initial begin
        control_register  = CONTROL_RESET;
        tristate_register = 32'hffff_ffff;
    end

    assign sdram_clk   = sdram_fwd_clk;
    assign control_pin = control_register;
    assign dq_in       = input_register;

    always @(posedge clk)
        if (reset) begin
            control_register  <= CONTROL_RESET;
            output_register   <= 32'd0;
            tristate_register <= 32'hffff_ffff;
            input_register    <= 32'd0;
        end else begin
            control_register  <= control_in;
            output_register   <= dq_out;
            tristate_register <= {32{!dq_oe}};
            input_register    <= sdram_dq;
        end

    generate
        for (i = 0; i < 32; i = i + 1) begin : dq
            assign sdram_dq[i] = tristate_register[i] ? 1'bz : output_register[i];
        end
    endgenerate
`endif

endmodule

`default_nettype wire
