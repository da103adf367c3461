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

    (* syn_useioff *) reg [26:0] pins;

    always @(posedge clk or posedge reset)
        if (reset)
            pins <= 27'd0;
        else
            pins <= {de, vsync, hsync, blue, green, red};

    assign {vid_de, vid_vsync, vid_hsync, vid_blue, vid_green, vid_red} = pins;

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
