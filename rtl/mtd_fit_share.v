// ---------------------------------------------------------------------------
// mtd_fit_share.v   one RANSAC fitter shared by the channels
// ---------------------------------------------------------------------------
`default_nettype none
`include "mtd_defs.vh"

module mtd_fit_share #(
    parameter WIDTH    = 1920,
    parameter HEIGHT   = 1080,
    parameter RANGE    = 16,
    parameter LANES    = 8,
    parameter CHANNELS = 1
) (
    input  wire                     clk,
    input  wire                     reset,

    input  wire [1:0]               bank_valid,
    input  wire [2*`BANK_WIDTH-1:0] bank_descriptor,
    output wire [10:0]              read_address,
    input  wire [63:0]              read_data,
    output wire [1:0]               bank_release,

    output wire [1:0]               result_valid,
    output wire [`BANK_WIDTH-1:0]   result_descriptor,
    output wire [`FIT_WIDTH-1:0]    result_fit
);

    localparam [8:0] HOLD_CYCLES = 9'd256;

    // =======================================================================
    // Channel choice
    // =======================================================================
    // A channel with a bank is taken when the fitter is free, the other
    // channel first when both wait. After a result the choice waits as long
    // as the fitter's own hold, so that the released bank has left before
    // its channel can be taken again. A bank that disappears frees the
    // choice at once, and the fitter abandons it in the same clock.

    wire [1:0] waiting = bank_valid & ((CHANNELS > 1) ? 2'b11 : 2'b01);

    reg        owner;
    reg        busy;
    reg  [8:0] hold;
    wire       fit_release;
    wire       fit_result;
    wire       pick = waiting[~owner] ? ~owner : owner;

    always @(posedge clk or posedge reset)
        if (reset) begin
            owner <= 1'b0;
            busy  <= 1'b0;
            hold  <= 9'd0;
        end else if (busy) begin
            if (fit_release) begin
                busy <= 1'b0;
                hold <= HOLD_CYCLES;
            end else if (!bank_valid[owner]) begin
                busy <= 1'b0;
            end
        end else if (hold != 9'd0) begin
            hold <= hold - 9'd1;
        end else if (waiting != 2'b00) begin
            owner <= pick;
            busy  <= 1'b1;
        end

    // =======================================================================
    // Seed of the channel
    // =======================================================================
    // The fitter is built for channel 0. The sampler mixes the channel into
    // the seed as bits 15:8, so a channel-1 bank enters with that term
    // already in its seed and leaves with it taken out again. The sampler
    // then draws exactly what a fitter of channel 1 would.

    function [`BANK_WIDTH-1:0] reseed(input [`BANK_WIDTH-1:0] descriptor, input channel);
        reg [`CFG_WIDTH-1:0] configuration;
        begin
            configuration                = descriptor[`BANK_CONFIG];
            configuration[`CFG_FIT_SEED] = configuration[`CFG_FIT_SEED] ^ {23'd0, channel, 8'd0};
            reseed                       = descriptor;
            reseed[`BANK_CONFIG]         = configuration;
        end
    endfunction

    wire [`BANK_WIDTH-1:0] owner_descriptor = owner ? bank_descriptor[`BANK_WIDTH +: `BANK_WIDTH]
                                                    : bank_descriptor[0 +: `BANK_WIDTH];
    wire [`BANK_WIDTH-1:0] fit_descriptor;

    // =======================================================================
    // Fitter
    // =======================================================================

    mtd_fitter #(
        .WIDTH   (WIDTH),
        .HEIGHT  (HEIGHT),
        .RANGE   (RANGE),
        .LANES   (LANES),
        .CHANNEL (0)
    ) fitter (
        .clk               (clk),
        .reset             (reset),
        .bank_valid        (busy && bank_valid[owner]),
        .bank_descriptor   (reseed(owner_descriptor, owner)),
        .read_address      (read_address),
        .read_data         (owner ? read_data[63:32] : read_data[31:0]),
        .bank_release      (fit_release),
        .result_valid      (fit_result),
        .result_descriptor (fit_descriptor),
        .result_fit        (result_fit)
    );

    assign bank_release      = {fit_release && owner, fit_release && !owner};
    assign result_valid      = {fit_result && owner, fit_result && !owner};
    assign result_descriptor = reseed(fit_descriptor, owner);

endmodule

`default_nettype wire
