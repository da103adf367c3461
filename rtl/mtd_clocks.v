// ---------------------------------------------------------------------------
// mtd_clocks.v   system PLL and raw domain resets
// ---------------------------------------------------------------------------
`default_nettype none

module mtd_clocks (
    input  wire       clk_25m,
    input  wire       reset_n,

    input  wire [5:0] domain_reset_hold,
    input  wire       sys_reset_request,

    output wire       sys_clk,
    output wire       sdram_fwd_clk,
    output wire       pix_clk,
    output wire       fit_clk,
    output wire       locked,

    output wire       raw_reset_sys,
    output wire       raw_reset_pix,
    output wire       raw_reset_fit,
    output wire       raw_reset_cam0,
    output wire       raw_reset_cam1,
    output wire       raw_reset_eth_rx,
    output wire       raw_reset_vid
);

    // =======================================================================
    // PLL, VCO 625 MHz
    // =======================================================================
    // CLKOP 625/5 = 125 MHz feeds back. CLKOS 625/5 = 125 MHz is the SDRAM
    // clock. It lags by 3.4 ns, which is 2 1/8 VCO periods (CPHASE 4 and
    // FPHASE 1 against the base of 2), the middle of the phase range in
    // which the SDRAM command and read capture margins are all positive.
    // CLKOS2 625/7 = 89.286 MHz, CLKOS3 625/9 = 69.444 MHz.

    (* FREQUENCY_PIN_CLKI   = "25" *)
    (* FREQUENCY_PIN_CLKOP  = "125" *)
    (* FREQUENCY_PIN_CLKOS  = "125" *)
    (* FREQUENCY_PIN_CLKOS2 = "89.2857" *)
    (* FREQUENCY_PIN_CLKOS3 = "69.4444" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (1),
        .CLKFB_DIV        (5),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (5),
        .CLKOP_CPHASE     (2),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (5),
        .CLKOS_CPHASE     (4),
        .CLKOS_FPHASE     (1),
        .CLKOS2_ENABLE    ("ENABLED"),
        .CLKOS2_DIV       (7),
        .CLKOS2_CPHASE    (2),
        .CLKOS2_FPHASE    (0),
        .CLKOS3_ENABLE    ("ENABLED"),
        .CLKOS3_DIV       (9),
        .CLKOS3_CPHASE    (2),
        .CLKOS3_FPHASE    (0)
    ) pll (
        .RST          (1'b0),
        .STDBY        (1'b0),
        .CLKI         (clk_25m),
        .CLKOP        (sys_clk),
        .CLKOS        (sdram_fwd_clk),
        .CLKOS2       (pix_clk),
        .CLKOS3       (fit_clk),
        .CLKFB        (sys_clk),
        .CLKINTFB     (),
        .PHASESEL0    (1'b0),
        .PHASESEL1    (1'b0),
        .PHASEDIR     (1'b1),
        .PHASESTEP    (1'b1),
        .PHASELOADREG (1'b1),
        .PLLWAKESYNC  (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .LOCK         (locked),
        .INTLOCK      (),
        .REFCLK       ()
    );

    // =======================================================================
    // Board reset
    // =======================================================================
    // The board reset is released through the system clock, so that every
    // raw domain reset starts at a register and its arrival at each domain
    // synchronizer can be measured against a clock. The oscillator clock
    // feeds only the PLL, because a register on it would make it a ninth
    // global net, and nextpnr silently leaves a fabric global unrouted when
    // its eight fabric lines are taken.

    wire board_reset = !reset_n || !locked;
    wire board_reset_held;

    mtd_reset_sync sync_board (
        .clk         (sys_clk),
        .async_reset (board_reset),
        .reset       (board_reset_held)
    );

    // =======================================================================
    // System reset stretch
    // =======================================================================
    // A register write asks for a reset of the system domain, which clears
    // the request itself. The request is therefore stretched to 80 system
    // clocks (640 ns). These registers take only the board reset, and the
    // PLL keeps the system clock running through a system reset. The board
    // reset clears them asynchronously, so no bit of the count can take its
    // assertion a clock after another. The raw system reset stays high
    // meanwhile, because the held board reset is in the same OR.

    reg  [6:0] stretch;
    reg        stretching;

    always @(posedge sys_clk or posedge board_reset_held)
        if (board_reset_held) begin
            stretch    <= 7'd0;
            stretching <= 1'b0;
        end else if (sys_reset_request) begin
            stretch    <= 7'd80;
            stretching <= 1'b1;
        end else if (stretch != 7'd0) begin
            stretch    <= stretch - 7'd1;
            stretching <= stretch != 7'd1;
        end

    // =======================================================================
    // Raw domain resets
    // =======================================================================

    assign raw_reset_sys    = board_reset_held || stretching;
    assign raw_reset_cam0   = board_reset_held || domain_reset_hold[0];
    assign raw_reset_cam1   = board_reset_held || domain_reset_hold[1];
    assign raw_reset_pix    = board_reset_held || domain_reset_hold[2];
    assign raw_reset_fit    = board_reset_held || domain_reset_hold[3];
    assign raw_reset_eth_rx = board_reset_held || domain_reset_hold[4];
    assign raw_reset_vid    = board_reset_held || domain_reset_hold[5];

endmodule

`default_nettype wire
