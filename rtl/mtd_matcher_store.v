// ---------------------------------------------------------------------------
// mtd_matcher_store.v   template ring, read-ahead and template texture
// ---------------------------------------------------------------------------
`default_nettype none

module mtd_matcher_store #(
    parameter WORDS         = 20592,
    parameter ADDRESS_BITS  = 15
) (
    input  wire                    clk,
    input  wire                    reset,

    input  wire                    write_enable,
    input  wire [ADDRESS_BITS-1:0] write_address,
    input  wire [35:0]             write_data,

    input  wire                    load_start,
    input  wire [ADDRESS_BITS-1:0] load_base,

    input  wire [9:0]              swap,
    output reg  [647:0]            template,
    output reg  [15:0]             texture
);
    // A template is 18 words. Word j holds bits 35:0 of column j and word
    // 9 + j bits 71:36, where a column is nine pixels with the top row in
    // bits 7:0.
    localparam STEPS           = 18;
    localparam TEXTURE_TERMS   = 17;
    localparam TEXTURE_LATENCY = 1 + $clog2(TEXTURE_TERMS);

    // =======================================================================
    // Template memory
    // =======================================================================
    // The memory is split into banks of 1024 words, two EBRs each, and
    // every bank output is registered before the banks are combined. The
    // EBR output without its own register takes about 5 ns, which leaves no
    // room for a select in the same clock. Unselected bank registers are
    // cleared, so the banks combine by OR. Reads address the previous
    // frame's tile rows and writes the current frame's, so they never meet
    // and the collision bypass is left out. Every group of four banks has
    // its own read address register and every bank its own bank select, so
    // no address net spans the store.

    localparam BANK_BITS = 10;
    localparam BANKS     = (WORDS + (1 << BANK_BITS) - 1) >> BANK_BITS;
    // A store of one bank, as in the small test geometries, still gets a
    // select bit, which stays zero, so no part select runs backwards.
    localparam SELECT    = (ADDRESS_BITS > BANK_BITS) ? ADDRESS_BITS - BANK_BITS : 1;
    localparam FULL_BITS = BANK_BITS + SELECT;

    localparam GROUP_BANKS = 4;
    localparam GROUPS      = (BANKS + GROUP_BANKS - 1) / GROUP_BANKS;

    wire [ADDRESS_BITS-1:0] read_next;
    wire [FULL_BITS-1:0]    write_full = write_address;
    wire [FULL_BITS-1:0]    read_full  = read_next;
    wire [36*BANKS-1:0]     bank_words;
    reg  [35:0]             combined;
    reg  [35:0]             read_word;

    wire [FULL_BITS*GROUPS-1:0] group_address;

    genvar b;
    generate
        for (b = 0; b < GROUPS; b = b + 1) begin : address_group
            (* keep *)
            reg [FULL_BITS-1:0] address;

            (* keep *)
            always @(posedge clk)
                address <= read_full;

            assign group_address[FULL_BITS*b +: FULL_BITS] = address;
        end

        for (b = 0; b < BANKS; b = b + 1) begin : bank
            (* no_rw_check *)
            reg  [35:0]          memory [0:(1 << BANK_BITS)-1];
            reg  [35:0]          read_data;
            reg  [35:0]          held;
            wire [FULL_BITS-1:0] address = group_address[FULL_BITS*(b / GROUP_BANKS) +: FULL_BITS];
            (* keep *)
            reg                  chosen;

            always @(posedge clk)
                if (write_enable && write_full[FULL_BITS-1:BANK_BITS] == b)
                    memory[write_full[BANK_BITS-1:0]] <= write_data;

            (* keep *)
            always @(posedge clk)
                chosen <= address[FULL_BITS-1:BANK_BITS] == b;

            always @(posedge clk) begin
                read_data <= memory[address[BANK_BITS-1:0]];
                held      <= chosen ? read_data : 36'd0;
            end

            assign bank_words[36*b +: 36] = held;
        end
    endgenerate

    integer bank_index;

    always @(*) begin
        combined = 36'd0;
        for (bank_index = 0; bank_index < BANKS; bank_index = bank_index + 1)
            combined = combined | bank_words[36*bank_index +: 36];
    end

    always @(posedge clk)
        read_word <= combined;

    // =======================================================================
    // Read sequencer
    // =======================================================================
    // Reads alternate between the low and the high half of each column, so
    // a column is whole every second word and its texture terms can start.
    // The bank address registers take the address of the next step.

    reg                     loading;
    reg  [4:0]              step;
    reg  [ADDRESS_BITS-1:0] low_address;
    reg  [ADDRESS_BITS-1:0] high_address;

    assign read_next = load_start ? load_base :
                       loading    ? (step[0] ? low_address + 1'b1 : high_address) :
                                    (step[0] ? high_address : low_address);

    always @(posedge clk or posedge reset)
        if (reset) begin
            loading      <= 1'b0;
            step         <= 5'd0;
            low_address  <= {ADDRESS_BITS{1'b0}};
            high_address <= {ADDRESS_BITS{1'b0}};
        end else if (load_start) begin
            loading      <= 1'b1;
            step         <= 5'd0;
            low_address  <= load_base;
            high_address <= load_base + {{(ADDRESS_BITS - 4){1'b0}}, 4'd9};
        end else if (loading) begin
            step <= step + 1'b1;
            if (step[0]) begin
                low_address  <= low_address + 1'b1;
                high_address <= high_address + 1'b1;
            end
            if (step == STEPS - 1)
                loading <= 1'b0;
        end

    // =======================================================================
    // Read data
    // =======================================================================
    // A word arrives three clocks after its address, through the memory,
    // the bank register and the combining register. The word enables are
    // decoded a clock ahead, from the step before.

    localparam READ_LATENCY = 3;
    localparam AHEAD        = READ_LATENCY - 1;

    reg  [AHEAD:1]     read_valid;
    reg  [5*AHEAD-1:0] read_step;
    wire [35:0]        word        = read_word;
    wire               valid_ahead = read_valid[AHEAD] && !load_start;
    wire [4:0]         step_ahead  = read_step[5*AHEAD-1 -: 5];

    always @(posedge clk or posedge reset)
        if (reset)
            read_valid <= {AHEAD{1'b0}};
        else if (load_start)
            read_valid <= {AHEAD{1'b0}};
        else
            read_valid <= {read_valid[AHEAD-1:1], loading};

    always @(posedge clk)
        read_step <= {read_step[5*AHEAD-6:0], step};

    // =======================================================================
    // Next template
    // =======================================================================

    reg [647:0] upcoming;

    genvar j;
    generate
        for (j = 0; j < 9; j = j + 1) begin : column
            reg take_low;
            reg take_high;

            always @(posedge clk or posedge reset)
                if (reset) begin
                    take_low  <= 1'b0;
                    take_high <= 1'b0;
                end else begin
                    take_low  <= valid_ahead && step_ahead == 2*j;
                    take_high <= valid_ahead && step_ahead == 2*j + 1;
                end

            always @(posedge clk)
                if (take_low)
                    upcoming[72*j +: 36] <= word;

            always @(posedge clk)
                if (take_high)
                    upcoming[72*j + 36 +: 36] <= word;
        end
    endgenerate

    // =======================================================================
    // Texture of the next template
    // =======================================================================
    // Column j is complete when its high half arrives. Its eight vertical
    // differences and the nine horizontal ones to column j - 1 are summed
    // per column. Column 0 is compared with itself for the horizontal
    // terms, which adds nothing.

    reg [35:0] low_half;
    reg [71:0] column_now;
    reg [71:0] column_before;
    reg        column_valid;
    reg        take_half;
    reg        take_column;
    reg        first_column;

    always @(posedge clk or posedge reset)
        if (reset) begin
            take_half   <= 1'b0;
            take_column <= 1'b0;
        end else begin
            take_half   <= valid_ahead && !step_ahead[0];
            take_column <= valid_ahead && step_ahead[0];
        end

    always @(posedge clk)
        first_column <= step_ahead == 5'd1;

    always @(posedge clk) begin
        if (take_half)
            low_half <= word;
        if (take_column) begin
            column_now    <= {word, low_half};
            column_before <= first_column ? {word, low_half} : column_now;
        end
    end

    always @(posedge clk or posedge reset)
        if (reset)
            column_valid <= 1'b0;
        else
            column_valid <= take_column && !load_start;

    wire [8*TEXTURE_TERMS-1:0] texture_first  = {column_now,    column_now[63:0]};
    wire [8*TEXTURE_TERMS-1:0] texture_second = {column_before, column_now[71:8]};
    wire [12:0]                column_texture;

    mtd_matcher_sad #(
        .TERMS (TEXTURE_TERMS)
    ) texture_sum (
        .clk    (clk),
        .first  (texture_first),
        .second (texture_second),
        .sum    (column_texture)
    );

    reg [TEXTURE_LATENCY-1:0] sum_valid;
    reg [15:0]                upcoming_texture;

    always @(posedge clk or posedge reset)
        if (reset)
            sum_valid <= {TEXTURE_LATENCY{1'b0}};
        else if (load_start)
            sum_valid <= {TEXTURE_LATENCY{1'b0}};
        else
            sum_valid <= {sum_valid[TEXTURE_LATENCY-2:0], column_valid};

    always @(posedge clk)
        if (load_start)
            upcoming_texture <= 16'd0;
        else if (sum_valid[TEXTURE_LATENCY-1])
            upcoming_texture <= upcoming_texture + {3'd0, column_texture};

    // =======================================================================
    // Current template
    // =======================================================================

    // one swap copy for each column and one for the texture
    generate
        for (j = 0; j < 9; j = j + 1) begin : current
            always @(posedge clk)
                if (swap[j])
                    template[72*j +: 72] <= upcoming[72*j +: 72];
        end
    endgenerate

    always @(posedge clk)
        if (swap[9])
            texture <= upcoming_texture;

endmodule

`default_nettype wire
