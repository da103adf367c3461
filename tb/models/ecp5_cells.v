// ---------------------------------------------------------------------------
// ecp5_cells.v   models of ECP5 cells that Yosys leaves as black boxes
// ---------------------------------------------------------------------------
`timescale 1ps / 1ps

// The netlist simulations read these beside the Yosys cell library, which
// declares the same cells as black boxes only. Every parameter value that a
// model does not implement stops the elaboration instead of simulating
// something else.

// ===========================================================================
// Block RAM, true dual port
// ===========================================================================
// The array is 1,024 words of 18 bits. A port of 9 or 18 bits reaches every
// bit, and a port of 1, 2 or 4 bits reaches only the 16 data bits of a word
// (bits 7:0 and 16:9), so ports of different widths see one layout. In the
// 18-bit mode address bits 1:0 are the byte write enables of port A and B.
// In the 36-bit mode port A writes and port B reads words of 36 bits, held
// as two stored words, with the data on both ports' pins and the byte write
// enables on address bits 3:0 of port A.
// A read takes the address at the clock edge when CE is high and the port
// is selected, and it sees the word as it was before any write of the same
// edge, from either port. With REGMODE OUTREG the read data passes one more register,
// clocked by the same edge and enabled by OCE. RST clears both output
// registers, at the clock edge in the SYNC mode and at once in the ASYNC
// mode.

module DP16KD #(
    parameter DATA_WIDTH_A        = 18,
    parameter DATA_WIDTH_B        = 18,
    parameter REGMODE_A           = "NOREG",
    parameter REGMODE_B           = "NOREG",
    parameter RESETMODE           = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A          = "0b000",
    parameter CSDECODE_B          = "0b000",
    parameter WRITEMODE_A         = "NORMAL",
    parameter WRITEMODE_B         = "NORMAL",
    parameter CLKAMUX             = "CLKA",
    parameter CLKBMUX             = "CLKB",
    parameter GSR                 = "ENABLED",
    parameter INIT_DATA           = "STATIC",
    parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0,
    parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0,
    parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0,
    parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0,
    parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0,
    parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0,
    parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0,
    parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0,
    parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0,
    parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0,
    parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0,
    parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0,
    parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0,
    parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0,
    parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0,
    parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0
) (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  wire DIA8,  DIA7,  DIA6,  DIA5,  DIA4,  DIA3,  DIA2,  DIA1,  DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9,  ADA8,  ADA7,  ADA6,  ADA5,
    input  wire ADA4,  ADA3,  ADA2,  ADA1,  ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output wire DOA8,  DOA7,  DOA6,  DOA5,  DOA4,  DOA3,  DOA2,  DOA1,  DOA0,

    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  wire DIB8,  DIB7,  DIB6,  DIB5,  DIB4,  DIB3,  DIB2,  DIB1,  DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9,  ADB8,  ADB7,  ADB6,  ADB5,
    input  wire ADB4,  ADB3,  ADB2,  ADB1,  ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output wire DOB8,  DOB7,  DOB6,  DOB5,  DOB4,  DOB3,  DOB2,  DOB1,  DOB0
);
    // =======================================================================
    // Supported settings
    // =======================================================================
    function legal_width(input integer width);
        legal_width = (width == 1) || (width == 2) || (width == 4) || (width == 9) || (width == 18)
                      || (width == 36);
    endfunction

    function [2:0] decode(input [39:0] text);
        decode = {text[16], text[8], text[0]};
    endfunction

    localparam [2:0] SELECT_A = decode(CSDECODE_A);
    localparam [2:0] SELECT_B = decode(CSDECODE_B);

    initial begin
        if (!legal_width(DATA_WIDTH_A) || !legal_width(DATA_WIDTH_B))
            $fatal(1, "DP16KD %m: data width %0d/%0d is not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
        if (DATA_WIDTH_B == 36 && DATA_WIDTH_A != 36)
            $fatal(1, "DP16KD %m: 36-bit read with a %0d-bit port A is not modelled", DATA_WIDTH_A);
        if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
            $fatal(1, "DP16KD %m: REGMODE is not modelled");
        if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
            $fatal(1, "DP16KD %m: RESETMODE is not modelled");
        if ((WRITEMODE_A != "NORMAL" && WRITEMODE_A != "WRITETHROUGH" && WRITEMODE_A != "READBEFOREWRITE")
            || (WRITEMODE_B != "NORMAL" && WRITEMODE_B != "WRITETHROUGH" && WRITEMODE_B != "READBEFOREWRITE"))
            $fatal(1, "DP16KD %m: WRITEMODE is not modelled");
        if ((CLKAMUX != "CLKA" && CLKAMUX != "INV") || (CLKBMUX != "CLKB" && CLKBMUX != "INV"))
            $fatal(1, "DP16KD %m: clock inversion setting is not modelled");
        if (INIT_DATA != "STATIC")
            $fatal(1, "DP16KD %m: INIT_DATA %s is not modelled", INIT_DATA);
    end

    // =======================================================================
    // Array and initial contents
    // =======================================================================
    // Each INITVAL holds 16 words in fields of 20 bits, of which the low 18
    // are the word.
    localparam [64*320-1:0] INIT_ALL = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

    reg [17:0] memory [0:1023];

    integer w;

    initial
        for (w = 0; w < 1024; w = w + 1)
            memory[w] = INIT_ALL[(w / 16) * 320 + (w % 16) * 20 +: 18];

    // =======================================================================
    // Port access
    // =======================================================================
    // A narrow word is one of several in a stored word, picked by the
    // address bits below bit 4. bit_of gives the position of its bit b in
    // the stored word, where the narrow modes skip the two ninth bits.
    function integer index_of(input integer width, input [13:0] address);
        case (width)
            18:      index_of = 0;
            9:       index_of = {3'd0, address[3]};
            4:       index_of = {2'd0, address[3:2]};
            2:       index_of = {1'd0, address[3:1]};
            default: index_of = address[3:0];
        endcase
    endfunction

    function integer bit_of(input integer width, input integer index, input integer b);
        integer first;
        begin
            if (width >= 9)
                bit_of = index * 9 + b;
            else begin
                first  = index * width + b;
                bit_of = (first < 8) ? first : first + 1;
            end
        end
    endfunction

    wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                          DIA8,  DIA7,  DIA6,  DIA5,  DIA4,  DIA3,  DIA2,  DIA1,  DIA0};
    wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                          DIB8,  DIB7,  DIB6,  DIB5,  DIB4,  DIB3,  DIB2,  DIB1,  DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

    wire clock_a = (CLKAMUX == "INV") ? !CLKA : CLKA;
    wire clock_b = (CLKBMUX == "INV") ? !CLKB : CLKB;
    wire select_a = ({CSA2, CSA1, CSA0} == SELECT_A);
    wire select_b = ({CSB2, CSB1, CSB0} == SELECT_B);

    reg [17:0] latch_a, latch_b;
    reg [17:0] output_a, output_b;

    initial begin
        latch_a  = 18'd0;
        latch_b  = 18'd0;
        output_a = 18'd0;
        output_b = 18'd0;
    end

    // Reads the word of a port as the port sees it, zero above its width.
    function [17:0] read_word(input integer width, input [13:0] address, input [17:0] stored);
        integer b;
        begin
            read_word = 18'd0;
            for (b = 0; b < width; b = b + 1)
                read_word[b] = stored[bit_of(width, index_of(width, address), b)];
        end
    endfunction

    // Merges the written bits of a port into the stored word.
    function [17:0] write_word(input integer width, input [13:0] address, input [17:0] data,
                               input [17:0] stored);
        integer b;
        begin
            write_word = stored;
            if (width == 18) begin
                if (address[0]) write_word[8:0]  = data[8:0];
                if (address[1]) write_word[17:9] = data[17:9];
            end else
                for (b = 0; b < width; b = b + 1)
                    write_word[bit_of(width, index_of(width, address), b)] = data[b];
        end
    endfunction

    wire reset_a = (RESETMODE == "ASYNC") && RSTA;
    wire reset_b = (RESETMODE == "ASYNC") && RSTB;

    // port A, or the write port of the 36-bit mode
    generate
        if (DATA_WIDTH_A == 36) begin : write_36
            wire [35:0] data = {data_b, data_a};

            always @(posedge clock_a) begin : port_a
                reg [17:0] low_word;
                reg [17:0] high_word;

                low_word  = memory[{address_a[13:5], 1'b0}];
                high_word = memory[{address_a[13:5], 1'b1}];
                if (address_a[0]) low_word[8:0]   = data[8:0];
                if (address_a[1]) low_word[17:9]  = data[17:9];
                if (address_a[2]) high_word[8:0]  = data[26:18];
                if (address_a[3]) high_word[17:9] = data[35:27];
                if (CEA && select_a && WEA) begin
                    memory[{address_a[13:5], 1'b0}] <= low_word;
                    memory[{address_a[13:5], 1'b1}] <= high_word;
                end
            end
        end else begin : port_a
            always @(posedge clock_a or posedge reset_a) begin : access
                reg [17:0] old_word;
                reg [17:0] new_word;

                old_word = memory[address_a[13:4]];
                new_word = write_word(DATA_WIDTH_A, address_a, data_a, old_word);
                if (reset_a) begin
                    latch_a  <= 18'd0;
                    output_a <= 18'd0;
                end else begin
                    if (CEA && select_a && WEA)
                        memory[address_a[13:4]] <= new_word;
                    if (RESETMODE == "SYNC" && RSTA)
                        latch_a <= 18'd0;
                    else if (CEA && select_a) begin
                        if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
                            latch_a <= read_word(DATA_WIDTH_A, address_a, old_word);
                        else if (WRITEMODE_A == "WRITETHROUGH")
                            latch_a <= read_word(DATA_WIDTH_A, address_a, new_word);
                    end
                    if (RESETMODE == "SYNC" && RSTA)
                        output_a <= 18'd0;
                    else if (OCEA)
                        output_a <= latch_a;
                end
            end
        end
    endgenerate

    // port B, or the read port of the 36-bit mode, which drives both halves
    // of the output
    generate
        if (DATA_WIDTH_B == 36) begin : read_36
            always @(posedge clock_b or posedge reset_b) begin : port_b
                if (reset_b || (RESETMODE == "SYNC" && RSTB)) begin
                    {latch_b, latch_a}   <= 36'd0;
                    {output_b, output_a} <= 36'd0;
                end else begin
                    if (CEB && select_b)
                        {latch_b, latch_a} <= {memory[{address_b[13:5], 1'b1}], memory[{address_b[13:5], 1'b0}]};
                    if (OCEB)
                        {output_b, output_a} <= {latch_b, latch_a};
                end
            end
        end else begin : port_b
            always @(posedge clock_b or posedge reset_b) begin : access
                reg [17:0] old_word;
                reg [17:0] new_word;

                old_word = memory[address_b[13:4]];
                new_word = write_word(DATA_WIDTH_B, address_b, data_b, old_word);
                if (reset_b) begin
                    latch_b  <= 18'd0;
                    output_b <= 18'd0;
                end else begin
                    if (CEB && select_b && WEB)
                        memory[address_b[13:4]] <= new_word;
                    if (RESETMODE == "SYNC" && RSTB)
                        latch_b <= 18'd0;
                    else if (CEB && select_b) begin
                        if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
                            latch_b <= read_word(DATA_WIDTH_B, address_b, old_word);
                        else if (WRITEMODE_B == "WRITETHROUGH")
                            latch_b <= read_word(DATA_WIDTH_B, address_b, new_word);
                    end
                    if (RESETMODE == "SYNC" && RSTB)
                        output_b <= 18'd0;
                    else if (OCEB)
                        output_b <= latch_b;
                end
            end
        end
    endgenerate

    // The 36-bit read port registers both halves by the settings of port B.
    localparam REGISTERED_A = (DATA_WIDTH_B == 36) ? (REGMODE_B == "OUTREG") : (REGMODE_A == "OUTREG");

    wire [17:0] out_a = REGISTERED_A ? output_a : latch_a;
    wire [17:0] out_b = (REGMODE_B == "OUTREG") ? output_b : latch_b;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8,  DOA7,  DOA6,  DOA5,  DOA4,  DOA3,  DOA2,  DOA1,  DOA0} = out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8,  DOB7,  DOB6,  DOB5,  DOB4,  DOB3,  DOB2,  DOB1,  DOB0} = out_b;

    wire unused = &{1'b0, GSR, ASYNC_RESET_RELEASE};
endmodule

// ===========================================================================
// Multiplier
// ===========================================================================
// The input, pipeline and output registers are modelled with their clock,
// enable and reset selections, the reset synchronous or asynchronous by
// RESETMODE. A register whose clock is NONE is passed through. SIGNEDA and
// SIGNEDB take the operand as two's complement. The bypass mode and GSR are
// not modelled.

module MULT18X18D #(
    parameter REG_INPUTA_CLK   = "NONE",
    parameter REG_INPUTA_CE    = "CE0",
    parameter REG_INPUTA_RST   = "RST0",
    parameter REG_INPUTB_CLK   = "NONE",
    parameter REG_INPUTB_CE    = "CE0",
    parameter REG_INPUTB_RST   = "RST0",
    parameter REG_INPUTC_CLK   = "NONE",
    parameter REG_INPUTC_CE    = "CE0",
    parameter REG_INPUTC_RST   = "RST0",
    parameter REG_PIPELINE_CLK = "NONE",
    parameter REG_PIPELINE_CE  = "CE0",
    parameter REG_PIPELINE_RST = "RST0",
    parameter REG_OUTPUT_CLK   = "NONE",
    parameter REG_OUTPUT_CE    = "CE0",
    parameter REG_OUTPUT_RST   = "RST0",
    parameter CLK0_DIV         = "ENABLED",
    parameter CLK1_DIV         = "ENABLED",
    parameter CLK2_DIV         = "ENABLED",
    parameter CLK3_DIV         = "ENABLED",
    parameter HIGHSPEED_CLK    = "NONE",
    parameter GSR              = "ENABLED",
    parameter CAS_MATCH_REG    = "FALSE",
    parameter SOURCEB_MODE     = "B_SHIFT",
    parameter MULT_BYPASS      = "DISABLED",
    parameter RESETMODE        = "SYNC"
) (
    input  wire A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
    input  wire B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
    input  wire C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
    input  wire SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
    input  wire CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
    input  wire SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9,
    input  wire SRIA8,  SRIA7,  SRIA6,  SRIA5,  SRIA4,  SRIA3,  SRIA2,  SRIA1,  SRIA0,
    input  wire SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9,
    input  wire SRIB8,  SRIB7,  SRIB6,  SRIB5,  SRIB4,  SRIB3,  SRIB2,  SRIB1,  SRIB0,
    output wire SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9,
    output wire SROA8,  SROA7,  SROA6,  SROA5,  SROA4,  SROA3,  SROA2,  SROA1,  SROA0,
    output wire SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9,
    output wire SROB8,  SROB7,  SROB6,  SROB5,  SROB4,  SROB3,  SROB2,  SROB1,  SROB0,
    output wire ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9,
    output wire ROA8,  ROA7,  ROA6,  ROA5,  ROA4,  ROA3,  ROA2,  ROA1,  ROA0,
    output wire ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9,
    output wire ROB8,  ROB7,  ROB6,  ROB5,  ROB4,  ROB3,  ROB2,  ROB1,  ROB0,
    output wire ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9,
    output wire ROC8,  ROC7,  ROC6,  ROC5,  ROC4,  ROC3,  ROC2,  ROC1,  ROC0,
    output wire P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
    output wire P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
    output wire P11, P10, P9,  P8,  P7,  P6,  P5,  P4,  P3,  P2,  P1,  P0,
    output wire SIGNEDP
);
    initial
        if (MULT_BYPASS != "DISABLED")
            $fatal(1, "MULT18X18D %m: bypass mode is not modelled");

    // Selections
    function integer select_index(input [8*4-1:0] name);
        case (name)
            "CLK0", "CE0", "RST0": select_index = 0;
            "CLK1", "CE1", "RST1": select_index = 1;
            "CLK2", "CE2", "RST2": select_index = 2;
            "CLK3", "CE3", "RST3": select_index = 3;
            default:               select_index = -1;
        endcase
    endfunction

    wire [3:0] clocks  = {CLK3, CLK2, CLK1, CLK0};
    wire [3:0] enables = {CE3, CE2, CE1, CE0};
    wire [3:0] resets  = {RST3, RST2, RST1, RST0};

    localparam A_CLK = select_index(REG_INPUTA_CLK);
    localparam B_CLK = select_index(REG_INPUTB_CLK);
    localparam P_CLK = select_index(REG_PIPELINE_CLK);
    localparam O_CLK = select_index(REG_OUTPUT_CLK);
    localparam ASYNC = (RESETMODE == "ASYNC");

    wire a_clock = (A_CLK < 0) ? 1'b0 : clocks[A_CLK];
    wire b_clock = (B_CLK < 0) ? 1'b0 : clocks[B_CLK];
    wire p_clock = (P_CLK < 0) ? 1'b0 : clocks[P_CLK];
    wire o_clock = (O_CLK < 0) ? 1'b0 : clocks[O_CLK];
    wire a_enable = enables[select_index(REG_INPUTA_CE)];
    wire b_enable = enables[select_index(REG_INPUTB_CE)];
    wire p_enable = enables[select_index(REG_PIPELINE_CE)];
    wire o_enable = enables[select_index(REG_OUTPUT_CE)];
    wire a_reset  = resets[select_index(REG_INPUTA_RST)];
    wire b_reset  = resets[select_index(REG_INPUTB_RST)];
    wire p_reset  = resets[select_index(REG_PIPELINE_RST)];
    wire o_reset  = resets[select_index(REG_OUTPUT_RST)];

    // Operands
    wire [17:0] a_pin = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
    wire [17:0] b_pin = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
    wire [17:0] c     = {C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0};

    reg  [17:0] a_held = 18'd0, b_held = 18'd0;
    reg         a_sign = 1'b0,  b_sign = 1'b0;

    always @(posedge a_clock or posedge (ASYNC && a_reset))
        if (a_reset)
            {a_sign, a_held} <= 19'd0;
        else if (a_enable)
            {a_sign, a_held} <= {SIGNEDA, a_pin};

    always @(posedge b_clock or posedge (ASYNC && b_reset))
        if (b_reset)
            {b_sign, b_held} <= 19'd0;
        else if (b_enable)
            {b_sign, b_held} <= {SIGNEDB, b_pin};

    wire [17:0] a = (A_CLK < 0) ? a_pin   : a_held;
    wire [17:0] b = (B_CLK < 0) ? b_pin   : b_held;
    wire        a_signed = (A_CLK < 0) ? SIGNEDA : a_sign;
    wire        b_signed = (B_CLK < 0) ? SIGNEDB : b_sign;

    // Product and its registers
    wire signed [18:0] a_wide = {a_signed && a[17], a};
    wire signed [18:0] b_wide = {b_signed && b[17], b};
    wire signed [37:0] product = a_wide * b_wide;

    reg  [35:0] pipeline_held = 36'd0, output_held = 36'd0;

    always @(posedge p_clock or posedge (ASYNC && p_reset))
        if (p_reset)
            pipeline_held <= 36'd0;
        else if (p_enable)
            pipeline_held <= product[35:0];

    wire [35:0] pipelined = (P_CLK < 0) ? product[35:0] : pipeline_held;

    always @(posedge o_clock or posedge (ASYNC && o_reset))
        if (o_reset)
            output_held <= 36'd0;
        else if (o_enable)
            output_held <= pipelined;

    assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
            P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
            P11, P10, P9,  P8,  P7,  P6,  P5,  P4,  P3,  P2,  P1,  P0} = (O_CLK < 0) ? pipelined : output_held;

    assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9,
            ROA8,  ROA7,  ROA6,  ROA5,  ROA4,  ROA3,  ROA2,  ROA1,  ROA0} = a;
    assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9,
            ROB8,  ROB7,  ROB6,  ROB5,  ROB4,  ROB3,  ROB2,  ROB1,  ROB0} = b;
    assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9,
            ROC8,  ROC7,  ROC6,  ROC5,  ROC4,  ROC3,  ROC2,  ROC1,  ROC0} = c;
    assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9,
            SROA8,  SROA7,  SROA6,  SROA5,  SROA4,  SROA3,  SROA2,  SROA1,  SROA0} = a;
    assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9,
            SROB8,  SROB7,  SROB6,  SROB5,  SROB4,  SROB3,  SROB2,  SROB1,  SROB0} = b;
    assign SIGNEDP = a_signed || b_signed;

    wire unused = &{1'b0, SOURCEA, SOURCEB, product[37:36],
                    SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9,
                    SRIA8,  SRIA7,  SRIA6,  SRIA5,  SRIA4,  SRIA3,  SRIA2,  SRIA1,  SRIA0,
                    SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9,
                    SRIB8,  SRIB7,  SRIB6,  SRIB5,  SRIB4,  SRIB3,  SRIB2,  SRIB1,  SRIB0};
endmodule

// ===========================================================================
// DDR input register
// ===========================================================================
// Q0 is the sample of a rising edge and Q1 that of the falling edge new_word
// it, both handed on at the next rising edge. RST clears them at once.

module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);
    reg rise;
    reg fall;

    initial begin
        rise = 1'b0;
        fall = 1'b0;
        Q0   = 1'b0;
        Q1   = 1'b0;
    end

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            rise <= 1'b0;
            Q0   <= 1'b0;
            Q1   <= 1'b0;
        end else begin
            rise <= D;
            Q0   <= rise;
            Q1   <= fall;
        end

    always @(negedge SCLK or posedge RST)
        if (RST)
            fall <= 1'b0;
        else
            fall <= D;
endmodule

// ===========================================================================
// DDR output register
// ===========================================================================
// D0 and D1 are taken at the rising edge. D0 drives the pin from that edge
// and D1 from the falling edge after it. RST clears the pin at once.

module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output wire Q
);
    reg first;
    reg second;

    initial begin
        first  = 1'b0;
        second = 1'b0;
    end

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            first  <= 1'b0;
            second <= 1'b0;
        end else begin
            first  <= D0;
            second <= D1;
        end

    assign Q = SCLK ? first : second;
endmodule

// ===========================================================================
// Input delay
// ===========================================================================
// The delay is left out, as in the RTL simulations, where the SDRAM clock
// lag of the PLL model stands in for the board and cell delays.

module DELAYG #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  wire A,
    output wire Z
);
    assign Z = A;
endmodule
