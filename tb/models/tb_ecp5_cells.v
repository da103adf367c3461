// ---------------------------------------------------------------------------
// tb_ecp5_cells.v   checks of the block RAM, multiplier and DDR models
// ---------------------------------------------------------------------------
`timescale 1ps / 1ps
`default_nettype none

module tb_ecp5_cells;

    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*64-1:0] what);
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL cells: %0s at %0t", what, $time);
            end
        end
    endtask

    reg clk = 1'b0;
    always #5000 clk = !clk;

    // =======================================================================
    // 18-bit true dual port, port B through its output register
    // =======================================================================
    reg  [13:0] address_a = 14'd0, address_b = 14'd0;
    reg  [17:0] data_a = 18'd0;
    reg         write_a = 1'b0, reset_b = 1'b0;
    wire [17:0] out_a, out_b;

    DP16KD #(
        .DATA_WIDTH_A (18), .DATA_WIDTH_B (18),
        .REGMODE_A    ("NOREG"), .REGMODE_B ("OUTREG"),
        .RESETMODE    ("SYNC"),
        .WRITEMODE_A  ("NORMAL"), .WRITEMODE_B ("NORMAL")
    ) wide (
        .CLKA (clk), .CEA (1'b1), .OCEA (1'b1), .WEA (write_a), .RSTA (1'b0),
        .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
        .ADA13 (address_a[13]), .ADA12 (address_a[12]), .ADA11 (address_a[11]), .ADA10 (address_a[10]),
        .ADA9  (address_a[9]),  .ADA8  (address_a[8]),  .ADA7  (address_a[7]),  .ADA6  (address_a[6]),
        .ADA5  (address_a[5]),  .ADA4  (address_a[4]),  .ADA3  (address_a[3]),  .ADA2  (address_a[2]),
        .ADA1  (address_a[1]),  .ADA0  (address_a[0]),
        .DIA17 (data_a[17]), .DIA16 (data_a[16]), .DIA15 (data_a[15]), .DIA14 (data_a[14]), .DIA13 (data_a[13]),
        .DIA12 (data_a[12]), .DIA11 (data_a[11]), .DIA10 (data_a[10]), .DIA9  (data_a[9]),  .DIA8  (data_a[8]),
        .DIA7  (data_a[7]),  .DIA6  (data_a[6]),  .DIA5  (data_a[5]),  .DIA4  (data_a[4]),  .DIA3  (data_a[3]),
        .DIA2  (data_a[2]),  .DIA1  (data_a[1]),  .DIA0  (data_a[0]),
        .DOA17 (out_a[17]), .DOA16 (out_a[16]), .DOA15 (out_a[15]), .DOA14 (out_a[14]), .DOA13 (out_a[13]),
        .DOA12 (out_a[12]), .DOA11 (out_a[11]), .DOA10 (out_a[10]), .DOA9  (out_a[9]),  .DOA8  (out_a[8]),
        .DOA7  (out_a[7]),  .DOA6  (out_a[6]),  .DOA5  (out_a[5]),  .DOA4  (out_a[4]),  .DOA3  (out_a[3]),
        .DOA2  (out_a[2]),  .DOA1  (out_a[1]),  .DOA0  (out_a[0]),

        .CLKB (clk), .CEB (1'b1), .OCEB (1'b1), .WEB (1'b0), .RSTB (reset_b),
        .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
        .ADB13 (address_b[13]), .ADB12 (address_b[12]), .ADB11 (address_b[11]), .ADB10 (address_b[10]),
        .ADB9  (address_b[9]),  .ADB8  (address_b[8]),  .ADB7  (address_b[7]),  .ADB6  (address_b[6]),
        .ADB5  (address_b[5]),  .ADB4  (address_b[4]),  .ADB3  (address_b[3]),  .ADB2  (address_b[2]),
        .ADB1  (address_b[1]),  .ADB0  (address_b[0]),
        .DIB17 (1'b0), .DIB16 (1'b0), .DIB15 (1'b0), .DIB14 (1'b0), .DIB13 (1'b0), .DIB12 (1'b0),
        .DIB11 (1'b0), .DIB10 (1'b0), .DIB9  (1'b0), .DIB8  (1'b0), .DIB7  (1'b0), .DIB6  (1'b0),
        .DIB5  (1'b0), .DIB4  (1'b0), .DIB3  (1'b0), .DIB2  (1'b0), .DIB1  (1'b0), .DIB0  (1'b0),
        .DOB17 (out_b[17]), .DOB16 (out_b[16]), .DOB15 (out_b[15]), .DOB14 (out_b[14]), .DOB13 (out_b[13]),
        .DOB12 (out_b[12]), .DOB11 (out_b[11]), .DOB10 (out_b[10]), .DOB9  (out_b[9]),  .DOB8  (out_b[8]),
        .DOB7  (out_b[7]),  .DOB6  (out_b[6]),  .DOB5  (out_b[5]),  .DOB4  (out_b[4]),  .DOB3  (out_b[3]),
        .DOB2  (out_b[2]),  .DOB1  (out_b[1]),  .DOB0  (out_b[0])
    );

    // =======================================================================
    // 36-bit write port and read port
    // =======================================================================
    reg  [13:0] address_w = 14'd0, address_r = 14'd0;
    reg  [35:0] data_w = 36'd0;
    wire [35:0] out_r;

    DP16KD #(
        .DATA_WIDTH_A (36), .DATA_WIDTH_B (36),
        .REGMODE_A    ("NOREG"), .REGMODE_B ("NOREG"),
        .RESETMODE    ("SYNC")
    ) pair (
        .CLKA (clk), .CEA (1'b1), .OCEA (1'b0), .WEA (1'b1), .RSTA (1'b0),
        .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
        .ADA13 (address_w[13]), .ADA12 (address_w[12]), .ADA11 (address_w[11]), .ADA10 (address_w[10]),
        .ADA9  (address_w[9]),  .ADA8  (address_w[8]),  .ADA7  (address_w[7]),  .ADA6  (address_w[6]),
        .ADA5  (address_w[5]),  .ADA4  (address_w[4]),  .ADA3  (address_w[3]),  .ADA2  (address_w[2]),
        .ADA1  (address_w[1]),  .ADA0  (address_w[0]),
        .DIA17 (data_w[17]), .DIA16 (data_w[16]), .DIA15 (data_w[15]), .DIA14 (data_w[14]), .DIA13 (data_w[13]),
        .DIA12 (data_w[12]), .DIA11 (data_w[11]), .DIA10 (data_w[10]), .DIA9  (data_w[9]),  .DIA8  (data_w[8]),
        .DIA7  (data_w[7]),  .DIA6  (data_w[6]),  .DIA5  (data_w[5]),  .DIA4  (data_w[4]),  .DIA3  (data_w[3]),
        .DIA2  (data_w[2]),  .DIA1  (data_w[1]),  .DIA0  (data_w[0]),
        .DOA17 (out_r[17]), .DOA16 (out_r[16]), .DOA15 (out_r[15]), .DOA14 (out_r[14]), .DOA13 (out_r[13]),
        .DOA12 (out_r[12]), .DOA11 (out_r[11]), .DOA10 (out_r[10]), .DOA9  (out_r[9]),  .DOA8  (out_r[8]),
        .DOA7  (out_r[7]),  .DOA6  (out_r[6]),  .DOA5  (out_r[5]),  .DOA4  (out_r[4]),  .DOA3  (out_r[3]),
        .DOA2  (out_r[2]),  .DOA1  (out_r[1]),  .DOA0  (out_r[0]),

        .CLKB (clk), .CEB (1'b1), .OCEB (1'b1), .WEB (1'b0), .RSTB (1'b0),
        .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
        .ADB13 (address_r[13]), .ADB12 (address_r[12]), .ADB11 (address_r[11]), .ADB10 (address_r[10]),
        .ADB9  (address_r[9]),  .ADB8  (address_r[8]),  .ADB7  (address_r[7]),  .ADB6  (address_r[6]),
        .ADB5  (address_r[5]),  .ADB4  (address_r[4]),  .ADB3  (address_r[3]),  .ADB2  (address_r[2]),
        .ADB1  (address_r[1]),  .ADB0  (address_r[0]),
        .DIB17 (data_w[35]), .DIB16 (data_w[34]), .DIB15 (data_w[33]), .DIB14 (data_w[32]), .DIB13 (data_w[31]),
        .DIB12 (data_w[30]), .DIB11 (data_w[29]), .DIB10 (data_w[28]), .DIB9  (data_w[27]), .DIB8  (data_w[26]),
        .DIB7  (data_w[25]), .DIB6  (data_w[24]), .DIB5  (data_w[23]), .DIB4  (data_w[22]), .DIB3  (data_w[21]),
        .DIB2  (data_w[20]), .DIB1  (data_w[19]), .DIB0  (data_w[18]),
        .DOB17 (out_r[35]), .DOB16 (out_r[34]), .DOB15 (out_r[33]), .DOB14 (out_r[32]), .DOB13 (out_r[31]),
        .DOB12 (out_r[30]), .DOB11 (out_r[29]), .DOB10 (out_r[28]), .DOB9  (out_r[27]), .DOB8  (out_r[26]),
        .DOB7  (out_r[25]), .DOB6  (out_r[24]), .DOB5  (out_r[23]), .DOB4  (out_r[22]), .DOB3  (out_r[21]),
        .DOB2  (out_r[20]), .DOB1  (out_r[19]), .DOB0  (out_r[18])
    );

    // =======================================================================
    // Multiplier and DDR registers
    // =======================================================================
    reg  [17:0] factor_a = 18'd0, factor_b = 18'd0;
    reg         signed_a = 1'b0, signed_b = 1'b0;
    wire [35:0] product;

    MULT18X18D multiplier (
        .A17 (factor_a[17]), .A16 (factor_a[16]), .A15 (factor_a[15]), .A14 (factor_a[14]), .A13 (factor_a[13]),
        .A12 (factor_a[12]), .A11 (factor_a[11]), .A10 (factor_a[10]), .A9  (factor_a[9]),  .A8  (factor_a[8]),
        .A7  (factor_a[7]),  .A6  (factor_a[6]),  .A5  (factor_a[5]),  .A4  (factor_a[4]),  .A3  (factor_a[3]),
        .A2  (factor_a[2]),  .A1  (factor_a[1]),  .A0  (factor_a[0]),
        .B17 (factor_b[17]), .B16 (factor_b[16]), .B15 (factor_b[15]), .B14 (factor_b[14]), .B13 (factor_b[13]),
        .B12 (factor_b[12]), .B11 (factor_b[11]), .B10 (factor_b[10]), .B9  (factor_b[9]),  .B8  (factor_b[8]),
        .B7  (factor_b[7]),  .B6  (factor_b[6]),  .B5  (factor_b[5]),  .B4  (factor_b[4]),  .B3  (factor_b[3]),
        .B2  (factor_b[2]),  .B1  (factor_b[1]),  .B0  (factor_b[0]),
        .SIGNEDA (signed_a), .SIGNEDB (signed_b),
        .P35 (product[35]), .P34 (product[34]), .P33 (product[33]), .P32 (product[32]), .P31 (product[31]),
        .P30 (product[30]), .P29 (product[29]), .P28 (product[28]), .P27 (product[27]), .P26 (product[26]),
        .P25 (product[25]), .P24 (product[24]), .P23 (product[23]), .P22 (product[22]), .P21 (product[21]),
        .P20 (product[20]), .P19 (product[19]), .P18 (product[18]), .P17 (product[17]), .P16 (product[16]),
        .P15 (product[15]), .P14 (product[14]), .P13 (product[13]), .P12 (product[12]), .P11 (product[11]),
        .P10 (product[10]), .P9  (product[9]),  .P8  (product[8]),  .P7  (product[7]),  .P6  (product[6]),
        .P5  (product[5]),  .P4  (product[4]),  .P3  (product[3]),  .P2  (product[2]),  .P1  (product[1]),
        .P0  (product[0])
    );

    // registered as the fitter uses it: operands and product on CLK0
    reg         hold_enable = 1'b1, clear = 1'b0;
    wire [35:0] registered;

    MULT18X18D #(
        .REG_INPUTA_CLK ("CLK0"), .REG_INPUTB_CLK ("CLK0"), .REG_OUTPUT_CLK ("CLK0"),
        .REG_OUTPUT_CE  ("CE1"),  .REG_OUTPUT_RST ("RST1"), .RESETMODE ("SYNC")
    ) registered_multiplier (
        .A17 (factor_a[17]), .A16 (factor_a[16]), .A15 (factor_a[15]), .A14 (factor_a[14]), .A13 (factor_a[13]),
        .A12 (factor_a[12]), .A11 (factor_a[11]), .A10 (factor_a[10]), .A9  (factor_a[9]),  .A8  (factor_a[8]),
        .A7  (factor_a[7]),  .A6  (factor_a[6]),  .A5  (factor_a[5]),  .A4  (factor_a[4]),  .A3  (factor_a[3]),
        .A2  (factor_a[2]),  .A1  (factor_a[1]),  .A0  (factor_a[0]),
        .B17 (factor_b[17]), .B16 (factor_b[16]), .B15 (factor_b[15]), .B14 (factor_b[14]), .B13 (factor_b[13]),
        .B12 (factor_b[12]), .B11 (factor_b[11]), .B10 (factor_b[10]), .B9  (factor_b[9]),  .B8  (factor_b[8]),
        .B7  (factor_b[7]),  .B6  (factor_b[6]),  .B5  (factor_b[5]),  .B4  (factor_b[4]),  .B3  (factor_b[3]),
        .B2  (factor_b[2]),  .B1  (factor_b[1]),  .B0  (factor_b[0]),
        .SIGNEDA (signed_a), .SIGNEDB (signed_b),
        .CLK0 (clk), .CE0 (1'b1), .CE1 (hold_enable), .RST0 (1'b0), .RST1 (clear),
        .P35 (registered[35]), .P34 (registered[34]), .P33 (registered[33]), .P32 (registered[32]),
        .P31 (registered[31]), .P30 (registered[30]), .P29 (registered[29]), .P28 (registered[28]),
        .P27 (registered[27]), .P26 (registered[26]), .P25 (registered[25]), .P24 (registered[24]),
        .P23 (registered[23]), .P22 (registered[22]), .P21 (registered[21]), .P20 (registered[20]),
        .P19 (registered[19]), .P18 (registered[18]), .P17 (registered[17]), .P16 (registered[16]),
        .P15 (registered[15]), .P14 (registered[14]), .P13 (registered[13]), .P12 (registered[12]),
        .P11 (registered[11]), .P10 (registered[10]), .P9  (registered[9]),  .P8  (registered[8]),
        .P7  (registered[7]),  .P6  (registered[6]),  .P5  (registered[5]),  .P4  (registered[4]),
        .P3  (registered[3]),  .P2  (registered[2]),  .P1  (registered[1]),  .P0  (registered[0])
    );

    reg  first = 1'b0, second = 1'b0, pin_in = 1'b0;
    wire pin_out, rise, fall;

    ODDRX1F ddr_out (.SCLK (clk), .RST (1'b0), .D0 (first), .D1 (second), .Q (pin_out));
    IDDRX1F ddr_in  (.D (pin_in), .SCLK (clk), .RST (1'b0), .Q0 (rise), .Q1 (fall));

    // =======================================================================
    // Sequence
    // =======================================================================
    // Inputs change at the falling edge, half a period before they are taken.
    task at_fall;
        @(negedge clk);
    endtask

    integer i;
    reg signed [36:0] expected;

    initial begin
        // 18-bit words, then the low byte alone of word 5
        for (i = 0; i < 8; i = i + 1) begin
            at_fall;
            address_a = {i[9:0], 4'b0011};
            data_a    = 18'h2A5A5 ^ i[17:0];
            write_a   = 1'b1;
        end
        at_fall;
        address_a = {10'd5, 4'b0001};
        data_a    = 18'h00000;
        at_fall;
        write_a = 1'b0;

        // port B takes an address at a rising edge, and its output register
        // shows the word after the next rising edge
        for (i = 0; i < 8; i = i + 1) begin
            at_fall;
            address_b = {i[9:0], 4'b0000};
            @(posedge clk);
            @(posedge clk);
            #1;
            check(out_b == ((i == 5) ? ((18'h2A5A5 ^ 18'd5) & 18'h3FE00) : (18'h2A5A5 ^ i[17:0])),
                  "18-bit word through the output register");
        end
        at_fall;
        address_b = {10'd3, 4'b0000};
        @(posedge clk);
        #1;
        check(out_b == (18'h2A5A5 ^ 18'd7), "output register holds the word before for one clock");

        // port A without register, NORMAL write keeps the read output
        at_fall;
        address_a = {10'd2, 4'b0000};
        @(posedge clk);
        #1;
        check(out_a == (18'h2A5A5 ^ 18'd2), "port A read in one clock");
        at_fall;
        address_a = {10'd2, 4'b0011};
        data_a    = 18'h11111;
        write_a   = 1'b1;
        @(posedge clk);
        #1;
        check(out_a == (18'h2A5A5 ^ 18'd2), "NORMAL write leaves the read output");
        at_fall;
        write_a = 1'b0;

        // synchronous reset of the output register
        at_fall;
        reset_b = 1'b1;
        @(posedge clk);
        #1;
        check(out_b == 18'd0, "sync reset clears the output register");
        at_fall;
        reset_b = 1'b0;

        // 36-bit words with byte enables
        for (i = 0; i < 4; i = i + 1) begin
            at_fall;
            address_w = {i[8:0], 5'b01111};
            data_w    = {i[3:0], 32'h89ABCDEF} ^ 36'h5_0000_0000;
        end
        at_fall;
        address_w = {9'd2, 5'b00100};
        data_w    = 36'h0;
        at_fall;
        address_w = 14'd0;
        for (i = 0; i < 4; i = i + 1) begin
            at_fall;
            address_r = {i[8:0], 5'b00000};
            @(posedge clk);
            #1;
            expected = {1'b0, {i[3:0], 32'h89ABCDEF} ^ 36'h5_0000_0000};
            if (i == 2)
                expected[26:18] = 9'd0;
            check(out_r == expected[35:0], "36-bit word with byte enables");
        end

        // products, unsigned and signed
        at_fall;
        factor_a = 18'h3FFFF; factor_b = 18'h00002; signed_a = 1'b0; signed_b = 1'b0;
        #1 check(product == 36'h7FFFE, "unsigned product");
        factor_a = 18'h3FFFF; factor_b = 18'h00002; signed_a = 1'b1; signed_b = 1'b1;
        #1 check(product == 36'hFFFFFFFFE, "signed product of -1 and 2");
        factor_a = 18'h20000; factor_b = 18'h20000; signed_a = 1'b1; signed_b = 1'b1;
        #1 check(product == 36'h400000000, "signed product of two most negative values");

        // registered product two clocks after its operands, held by its
        // enable and cleared by its synchronous reset
        at_fall;
        factor_a = 18'd300; factor_b = 18'h3FFFD; signed_a = 1'b1; signed_b = 1'b1;
        @(posedge clk);
        #1 check(registered == 36'h400000000, "registered product not yet out after one clock");
        at_fall;
        factor_a = 18'd7; factor_b = 18'd9;
        @(posedge clk);
        #1 check(registered == 36'hFFFFFFC7C, "registered product of 300 and -3 after two clocks");
        at_fall;
        hold_enable = 1'b0;
        @(posedge clk);
        #1 check(registered == 36'hFFFFFFC7C, "output register held by its enable");
        at_fall;
        hold_enable = 1'b1;
        @(posedge clk);
        #1 check(registered == 36'd63, "registered product of 7 and 9");
        at_fall;
        clear = 1'b1;
        @(posedge clk);
        #1 check(registered == 36'd0, "output register cleared by its reset");
        at_fall;
        clear = 1'b0;

        // DDR output: D0 in the high phase, D1 in the low phase
        at_fall;
        first = 1'b1; second = 1'b0;
        @(posedge clk);
        #1 check(pin_out == 1'b1, "D0 after the rising edge");
        @(negedge clk);
        #1 check(pin_out == 1'b0, "D1 after the falling edge");

        // DDR input: the rising and the falling sample, one clock later
        pin_in = 1'b1;
        @(posedge clk);
        #1000 pin_in = 1'b0;
        @(posedge clk);
        #1 check(rise == 1'b1 && fall == 1'b0, "rising and falling samples");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

`default_nettype wire
