// ---------------------------------------------------------------------------
// tb_fitter_top.v   fitters of channels 0 and 1 side by side
// ---------------------------------------------------------------------------
`default_nettype none
`include "mtd_defs.vh"

module tb_fitter_top #(
    parameter WIDTH  = 1920,
    parameter HEIGHT = 1080,
    parameter RANGE  = 16,
    parameter LANES  = 8
) (
    input  wire [1:0]                 clk,
    input  wire [1:0]                 reset,
    input  wire [1:0]                 bank_valid,
    input  wire [2*`BANK_WIDTH-1:0]   bank_descriptor,
    output wire [21:0]                read_address,
    input  wire [63:0]                read_data,
    output wire [1:0]                 bank_release,
    output wire [1:0]                 result_valid,
    output wire [2*`BANK_WIDTH-1:0]   result_descriptor,
    output wire [2*`FIT_WIDTH-1:0]    result_fit
);

    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : channel
            mtd_fitter #(
                .WIDTH   (WIDTH),
                .HEIGHT  (HEIGHT),
                .RANGE   (RANGE),
                .LANES   (LANES),
                .CHANNEL (c)
            ) fitter (
                .clk               (clk[c]),
                .reset             (reset[c]),
                .bank_valid        (bank_valid[c]),
                .bank_descriptor   (bank_descriptor[c*`BANK_WIDTH +: `BANK_WIDTH]),
                .read_address      (read_address[c*11 +: 11]),
                .read_data         (read_data[c*32 +: 32]),
                .bank_release      (bank_release[c]),
                .result_valid      (result_valid[c]),
                .result_descriptor (result_descriptor[c*`BANK_WIDTH +: `BANK_WIDTH]),
                .result_fit        (result_fit[c*`FIT_WIDTH +: `FIT_WIDTH])
            );
        end
    endgenerate

endmodule

`default_nettype wire
