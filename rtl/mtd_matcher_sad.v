// ---------------------------------------------------------------------------
// mtd_matcher_sad.v   pipelined sum of absolute byte differences
// ---------------------------------------------------------------------------
`default_nettype none

module mtd_matcher_sad #(
    parameter TERMS = 81
) (
    input  wire                        clk,
    input  wire [8*TERMS-1:0]          first,
    input  wire [8*TERMS-1:0]          second,
    output wire [7+$clog2(TERMS):0]    sum
);
    localparam DEPTH = $clog2(TERMS);
    localparam SIGNS = TERMS - 1;

    // =======================================================================
    // Tree shape
    // =======================================================================

    function integer level_count(input integer level);
        level_count = (TERMS + (1 << level) - 1) >> level;
    endfunction

    function integer level_base(input integer level);
        integer l;
        begin
            level_base = 0;
            for (l = 0; l < level; l = l + 1)
                level_base = level_base + level_count(l) * (8 + l);
        end
    endfunction

    function integer signs_used(input integer level);
        integer l;
        begin
            signs_used = 0;
            for (l = 1; l < level; l = l + 1)
                signs_used = signs_used + level_count(l - 1) / 2;
        end
    endfunction

    function integer sign_base(input integer level);
        integer l;
        begin
            sign_base = 0;
            for (l = 1; l < level; l = l + 1)
                sign_base = sign_base + SIGNS - signs_used(l);
        end
    endfunction

    wire [level_base(DEPTH + 1)-1:0] tree;
    wire [sign_base(DEPTH + 1)-1:0]  signs;

    genvar i, level;

    // =======================================================================
    // Absolute differences
    // =======================================================================
    // Every term but the last keeps |d| - 1 for a negative difference, and
    // its sign enters one adder of the tree as carry-in. This saves the
    // increment carry chain of each term. The last term is exact because the
    // tree has one adder fewer than there are terms.

    generate
        for (i = 0; i < TERMS; i = i + 1) begin : term
            wire [8:0] difference = {1'b0, first[8*i +: 8]} - {1'b0, second[8*i +: 8]};
            reg  [7:0] magnitude;

            if (i < SIGNS) begin : folded
                reg negative;

                always @(posedge clk) begin
                    magnitude <= difference[7:0] ^ {8{difference[8]}};
                    negative  <= difference[8];
                end

                assign signs[i] = negative;
            end else begin : exact
                always @(posedge clk)
                    magnitude <= difference[8] ? 8'd0 - difference[7:0] : difference[7:0];
            end

            assign tree[8*i +: 8] = magnitude;
        end
    endgenerate

    // =======================================================================
    // Adder tree, one level a clock
    // =======================================================================

    generate
        for (level = 1; level <= DEPTH; level = level + 1) begin : stage
            localparam IN_COUNT  = level_count(level - 1);
            localparam IN_BITS   = 7 + level;
            localparam OUT_BITS  = 8 + level;
            localparam IN_BASE   = level_base(level - 1);
            localparam OUT_BASE  = level_base(level);
            localparam ADDERS    = IN_COUNT / 2;
            localparam PENDING   = SIGNS - signs_used(level);
            localparam SIGN_IN   = sign_base(level);

            for (i = 0; i < ADDERS; i = i + 1) begin : add
                wire [IN_BITS-1:0]  left  = tree[IN_BASE + 2*i*IN_BITS +: IN_BITS];
                wire [IN_BITS-1:0]  right = tree[IN_BASE + (2*i + 1)*IN_BITS +: IN_BITS];
                // bit 0 of the sum only generates the carry-in
                /* verilator lint_off UNUSEDSIGNAL */
                wire [OUT_BITS:0]   total = {1'b0, left, 1'b1} + {1'b0, right, signs[SIGN_IN + i]};
                /* verilator lint_on UNUSEDSIGNAL */
                reg  [OUT_BITS-1:0] partial;

                always @(posedge clk)
                    partial <= total[OUT_BITS:1];

                assign tree[OUT_BASE + i*OUT_BITS +: OUT_BITS] = partial;
            end

            if (IN_COUNT % 2 == 1) begin : odd
                reg [OUT_BITS-1:0] partial;

                always @(posedge clk)
                    partial <= {1'b0, tree[IN_BASE + (IN_COUNT - 1)*IN_BITS +: IN_BITS]};

                assign tree[OUT_BASE + ADDERS*OUT_BITS +: OUT_BITS] = partial;
            end

            if (PENDING > ADDERS) begin : carry_signs
                reg [PENDING-ADDERS-1:0] delayed;

                always @(posedge clk)
                    delayed <= signs[SIGN_IN + ADDERS +: PENDING - ADDERS];

                assign signs[sign_base(level + 1) +: PENDING - ADDERS] = delayed;
            end
        end
    endgenerate

    assign sum = tree[level_base(DEPTH) +: 8 + DEPTH];

endmodule

`default_nettype wire
