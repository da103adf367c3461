// ---------------------------------------------------------------------------
// mtd_video_phy.v   video output registers and pixel clock
// ---------------------------------------------------------------------------
`default_nettype none

module mtd_video_phy (
    input  wire       clk,
    input  wire       reset,
    input  wire [7:0] red,
    input  wire [7:0] green,
    input  wire [7:0] blue,
    input  wire       hsync,
    input  wire       vsync,
    input  wire       de,
    output wire [7:0] vid_red,
    output wire [7:0] vid_green,
    output wire [7:0] vid_blue,
    output wire       vid_hsync,
    output wire       vid_vsync,
    output wire       vid_de,
    output wire       vid_pclk
);

    // =======================================================================
    // Output registers in the I/O logic
    // =======================================================================
    // Several colour bits carry the same value, so plain registers would be
    // merged by synthesis and could then not be packed into the I/O logic
    // of their pins. One output cell is therefore instantiated per pin. The
    // cells have no reset, so they share the I/O logic of each pin pair with
    // the pixel clock cell.

    wire [26:0] data = {de, vsync, hsync, blue, green, red};
    wire [26:0] pins;

    assign {vid_de, vid_vsync, vid_hsync, vid_blue, vid_green, vid_red} = pins;

    genvar i;
    generate
        for (i = 0; i < 27; i = i + 1) begin : output_register
`ifdef SYNTHESIS
            OFS1P3DX cell (.SCLK(clk), .SP(1'b1), .CD(1'b0), .D(data[i]), .Q(pins[i]));
`else
            reg held;
            always @(posedge clk)
                held <= data[i];
            assign pins[i] = held;
`endif
        end
    endgenerate

    wire unused_reset = reset;

    // =======================================================================
    // Pixel clock
    // =======================================================================
    // The clock leaves inverted, so the transmitter samples in the middle of
    // each pixel.

`ifdef SYNTHESIS
    ODDRX1F clock_out (
        .SCLK (clk),
        .RST  (1'b0),
        .D0   (1'b0),
        .D1   (1'b1),
        .Q    (vid_pclk)
    );
`else
    assign vid_pclk = !clk;
`endif

endmodule

`default_nettype wire
