// ---------------------------------------------------------------------------
// mtd_eth_ddr_out.v   RGMII transmit DDR output cells
// ---------------------------------------------------------------------------
`default_nettype none

module mtd_eth_ddr_out (
    input  wire       clk,
    input  wire       tx_enable,
    input  wire [7:0] tx_byte,
    output wire       eth_txc,
    output wire       eth_tx_ctl,
    output wire [3:0] eth_txd
);

    // Low nibble and TX_EN go out after the rising edge, high nibble and
    // TX_EN xor TX_ER after the falling edge. TX_ER is never driven.
    wire [4:0] first_half  = {tx_enable, tx_byte[3:0]};
    wire [4:0] second_half = {tx_enable, tx_byte[7:4]};
    wire [4:0] pin;

    assign eth_tx_ctl = pin[4];
    assign eth_txd    = pin[3:0];

`ifdef SYNTHESIS
    // ========================================================================
    // ECP5 I/O logic
    // ========================================================================
    // The clock leaves edge-aligned with the data, because the PHY adds the
    // transmit clock delay.
    ODDRX1F clock_out (
        .SCLK (clk),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (eth_txc)
    );

    genvar i;
    generate
        for (i = 0; i < 5; i = i + 1) begin : data_out
            ODDRX1F cell (
                .SCLK (clk),
                .RST  (1'b0),
                .D0   (first_half[i]),
                .D1   (second_half[i]),
                .Q    (pin[i])
            );
        end
    endgenerate

`else
    // ========================================================================
    // Simulation equivalent
    // ========================================================================
    reg [4:0] held_first;
    reg [4:0] held_second;

    always @(posedge clk) begin
        held_first  <= first_half;
        held_second <= second_half;
    end

    assign eth_txc = clk;
    assign pin     = clk ? held_first : held_second;
`endif

endmodule

`default_nettype wire
