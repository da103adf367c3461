// ---------------------------------------------------------------------------
// mtd_seg_back_label.v   one-pass run labeller with label recycling
// ---------------------------------------------------------------------------
`default_nettype none

module mtd_seg_back_label #(
    parameter WIDTH      = 1920,
    parameter HEIGHT     = 1080,
    parameter LABELS     = 512,
    parameter COORD_BITS = 11
) (
    input  wire                    clk,
    input  wire                    reset,

    input  wire                    start,
    output reg                     done,
    output reg                     overflow,

    input  wire                    run_valid,
    output wire                    run_pop,
    input  wire                    run_row_end,
    input  wire                    run_present,
    input  wire [COORD_BITS-1:0]   run_start,
    input  wire [COORD_BITS-1:0]   run_end,

    output reg                     box_valid,
    output reg  [4*COORD_BITS-1:0] box
);
    localparam LABEL_BITS = $clog2(LABELS);
    localparam GROUPS     = (LABELS + 15) / 16;
    localparam GROUP_BITS = GROUPS > 1 ? $clog2(GROUPS) : 1;
    localparam BOX_BITS   = 4 * COORD_BITS;

    // After a dilation of at least 3 every run is 3 pixels or more, or 2 at
    // a frame edge, with a gap of 1 or more, which bounds the runs of a row.
    localparam RUN_LIMIT  = (WIDTH + 3) / 4;
    localparam RUN_BITS   = $clog2(RUN_LIMIT + 1);
    localparam ENTRY_BITS = 1 + LABEL_BITS + 2 * COORD_BITS;

    localparam integer          LAST_ROW_VALUE     = HEIGHT - 1;
    localparam [COORD_BITS-1:0] LAST_ROW           = LAST_ROW_VALUE[COORD_BITS-1:0];
    localparam integer          FRAME_ROWS_VALUE   = HEIGHT;
    localparam [COORD_BITS-1:0] FRAME_ROWS         = FRAME_ROWS_VALUE[COORD_BITS-1:0];
    localparam [GROUP_BITS-1:0] LAST_GROUP = GROUPS[GROUP_BITS-1:0] - 1'b1;
    localparam [RUN_BITS-1:0]   RUN_FULL   = RUN_LIMIT[RUN_BITS-1:0];
    localparam [15:0] LAST_GROUP_LABELS = LABELS % 16 == 0 ? 16'hFFFF
                                        : (16'd1 << (LABELS % 16)) - 16'd1;

    localparam [3:0] IDLE       = 4'd0,
                     CLEAR      = 4'd1,
                     ROW_START  = 4'd2,
                     TAKE       = 4'd3,
                     CURSOR     = 4'd4,
                     FINISH     = 4'd5,
                     ROW_END    = 4'd6,
                     RESOLVE    = 4'd7,
                     SCAN_ISSUE = 4'd8,
                     SCAN_BITS  = 4'd9,
                     DONE       = 4'd10;

    // Index of the lowest set bit: isolate it on the carry chain, then
    // encode the one-hot word with OR trees.
    function [3:0] lowest_set(input [15:0] bits);
        reg [15:0] lowest;
        begin
            lowest        = bits & (~bits + 16'd1);
            lowest_set[0] = |(lowest & 16'hAAAA);
            lowest_set[1] = |(lowest & 16'hCCCC);
            lowest_set[2] = |(lowest & 16'hF0F0);
            lowest_set[3] = |(lowest & 16'hFF00);
        end
    endfunction

    reg  [3:0]            state;
    reg  [COORD_BITS-1:0] row;
    reg  [RUN_BITS-1:0]   current_count;
    reg  [RUN_BITS-1:0]   above_count;
    wire                  current_bank = row[0];

    // =======================================================================
    // Memories
    // =======================================================================
    // Runs: two banks, the row above and the current row, each entry
    // {labelled, label, start, end}. Parents and boxes per label. Used,
    // touched and merged marks 16 labels a word, so that the end-of-row
    // scan and the free-label search visit a group in one read.

    reg                      runs_write;
    reg  [RUN_BITS:0]        runs_write_address;
    reg  [ENTRY_BITS-1:0]    runs_write_data;
    wire                     runs_read;
    wire [RUN_BITS:0]        runs_read_address;
    wire [ENTRY_BITS-1:0]    runs_read_data;

    mtd_seg_back_ram #(
        .WIDTH        (ENTRY_BITS),
        .DEPTH        (2 << RUN_BITS),
        .ADDRESS_BITS (RUN_BITS + 1)
    ) run_table (
        .clk           (clk),
        .write_enable  (runs_write),
        .write_address (runs_write_address),
        .write_data    (runs_write_data),
        .read_enable   (runs_read),
        .read_address  (runs_read_address),
        .read_data     (runs_read_data)
    );

    reg                      parent_write;
    reg  [LABEL_BITS-1:0]    parent_write_address;
    reg  [LABEL_BITS-1:0]    parent_write_data;
    wire                     label_read;
    wire [LABEL_BITS-1:0]    label_read_address;
    wire [LABEL_BITS-1:0]    parent_read_data;
    wire                     parent_read_root;

    // Parent writes reach the table a clock after the decision. Only a token
    // of the same run can read the old parent in that clock, and for it a
    // stale root only repeats a merge that has already been made.
    //
    // Each entry also stores whether the label is its own parent, found
    // when the entry is written, so the climb decision after the table's
    // read is one gate instead of a label compare. The flag follows the
    // choice of write below: a path split compares its two labels, a merge
    // joins two different roots, and a new label is its own parent.
    reg                      parent_store;
    reg  [LABEL_BITS-1:0]    parent_store_address;
    reg  [LABEL_BITS-1:0]    parent_store_data;
    reg                      parent_store_root;

    always @(posedge clk or posedge reset)
        if (reset)
            parent_store <= 1'b0;
        else
            parent_store <= parent_write;

    always @(posedge clk) begin
        parent_store_address <= parent_write_address;
        parent_store_data    <= parent_write_data;
    end

    mtd_seg_back_ram #(
        .WIDTH        (LABEL_BITS + 1),
        .DEPTH        (LABELS),
        .ADDRESS_BITS (LABEL_BITS),
        .BYPASS       (1)
    ) parent_table (
        .clk           (clk),
        .write_enable  (parent_store),
        .write_address (parent_store_address),
        .write_data    ({parent_store_root, parent_store_data}),
        .read_enable   (label_read),
        .read_address  (label_read_address),
        .read_data     ({parent_read_root, parent_read_data})
    );

    reg                      box_write;
    reg  [LABEL_BITS-1:0]    box_write_address;
    reg  [BOX_BITS-1:0]      box_write_data;
    wire [BOX_BITS-1:0]      box_read_data;

    mtd_seg_back_ram #(
        .WIDTH        (BOX_BITS),
        .DEPTH        (LABELS),
        .ADDRESS_BITS (LABEL_BITS),
        .BYPASS       (1)
    ) box_table (
        .clk           (clk),
        .write_enable  (box_write),
        .write_address (box_write_address),
        .write_data    (box_write_data),
        .read_enable   (label_read),
        .read_address  (label_read_address),
        .read_data     (box_read_data)
    );

    reg                      used_write;
    reg  [GROUP_BITS-1:0]    used_write_address;
    reg  [15:0]              used_write_data;
    reg                      used_read;
    reg  [GROUP_BITS-1:0]    used_read_address;
    wire [15:0]              used_read_data;

    mtd_seg_back_ram #(
        .WIDTH        (16),
        .DEPTH        (GROUPS),
        .ADDRESS_BITS (GROUP_BITS)
    ) used_marks (
        .clk           (clk),
        .write_enable  (used_write),
        .write_address (used_write_address),
        .write_data    (used_write_data),
        .read_enable   (used_read),
        .read_address  (used_read_address),
        .read_data     (used_read_data)
    );

    // merged marks in bits 31:16, touched marks in bits 15:0
    reg                      marks_write;
    reg  [GROUP_BITS-1:0]    marks_write_address;
    reg  [31:0]              marks_write_data;
    reg                      marks_read;
    reg  [GROUP_BITS-1:0]    marks_read_address;
    wire [31:0]              marks_read_data;

    mtd_seg_back_ram #(
        .WIDTH        (32),
        .DEPTH        (GROUPS),
        .ADDRESS_BITS (GROUP_BITS)
    ) row_marks (
        .clk           (clk),
        .write_enable  (marks_write),
        .write_address (marks_write_address),
        .write_data    (marks_write_data),
        .read_enable   (marks_read),
        .read_address  (marks_read_address),
        .read_data     (marks_read_data)
    );

    // =======================================================================
    // Run reader
    // =======================================================================
    // Streams one bank of the run table: the row above while runs are
    // joined, the current row while labels resolve.

    reg                    reader_restart;
    reg                    reader_restart_bank;
    reg  [RUN_BITS-1:0]    reader_restart_limit;
    reg                    reader_bank;
    reg  [RUN_BITS-1:0]    reader_limit;
    wire [RUN_BITS-1:0]    reader_index;
    wire                   reader_pop;
    wire                   head_valid;
    wire [ENTRY_BITS-1:0]  head;
    wire                   reader_exhausted;

    wire                  head_labelled = head[ENTRY_BITS-1];
    wire [LABEL_BITS-1:0] head_label    = head[ENTRY_BITS-2:2*COORD_BITS];
    wire [COORD_BITS-1:0] head_start    = head[2*COORD_BITS-1:COORD_BITS];
    wire [COORD_BITS-1:0] head_end      = head[COORD_BITS-1:0];

    assign runs_read_address = {reader_bank, reader_index};

    always @(posedge clk or posedge reset)
        if (reset) begin
            reader_bank  <= 1'b0;
            reader_limit <= {RUN_BITS{1'b0}};
        end else if (reader_restart) begin
            reader_bank  <= reader_restart_bank;
            reader_limit <= reader_restart_limit;
        end

    mtd_seg_back_prefetch #(
        .WIDTH      (ENTRY_BITS),
        .INDEX_BITS (RUN_BITS)
    ) reader (
        .clk        (clk),
        .reset      (reset),
        .restart    (reader_restart),
        .limit      (reader_limit),
        .read       (runs_read),
        .read_index (reader_index),
        .read_data  (runs_read_data),
        .pop        (reader_pop),
        .head_valid (head_valid),
        .head       (head),
        .drained    (reader_exhausted)
    );

    // =======================================================================
    // Free-label search
    // =======================================================================
    // Labels are freed only at the end of a row, so the labels taken during
    // a row are the free labels at its start in increasing order. The
    // search walks the used words from group 0 once per row.

    localparam [2:0] SEARCH_IDLE  = 3'd0,
                     SEARCH_FETCH = 3'd1,
                     SEARCH_FIND  = 3'd2,
                     SEARCH_READY = 3'd3,
                     SEARCH_EMPTY = 3'd4;

    localparam [GROUP_BITS-1:0] SECOND_GROUP = 1;

    reg  [2:0]            search_state;
    reg  [GROUP_BITS-1:0] search_group;
    reg  [GROUP_BITS-1:0] search_group_after;
    reg  [15:0]           search_word;
    reg  [3:0]            search_bit;
    reg                   search_restart;
    reg                   search_take;

    wire                  search_last_group = search_group == LAST_GROUP;
    wire [15:0]           search_fetched    = used_read_data |
                                              (search_last_group ? ~LAST_GROUP_LABELS : 16'h0000);
    wire [15:0]           search_word_next  = search_word | (16'd1 << search_bit);
    wire [LABEL_BITS-1:0] free_label        = {search_group, search_bit};
    wire                  free_ready        = search_state == SEARCH_READY;
    wire                  free_none         = search_state == SEARCH_EMPTY;

    always @(posedge clk or posedge reset)
        if (reset) begin
            search_state       <= SEARCH_IDLE;
            search_group       <= {GROUP_BITS{1'b0}};
            search_group_after <= SECOND_GROUP;
            search_word        <= 16'h0000;
            search_bit         <= 4'd0;
        end else if (search_restart) begin
            search_state       <= SEARCH_FETCH;
            search_group       <= {GROUP_BITS{1'b0}};
            search_group_after <= SECOND_GROUP;
        end else begin
            case (search_state)
                SEARCH_FETCH:
                    if (&search_fetched) begin
                        if (search_last_group)
                            search_state <= SEARCH_EMPTY;
                        else begin
                            search_group       <= search_group_after;
                            search_group_after <= search_group_after + 1'b1;
                        end
                    end else begin
                        search_word  <= search_fetched;
                        search_state <= SEARCH_FIND;
                    end
                SEARCH_FIND: begin
                    search_bit   <= lowest_set(~search_word);
                    search_state <= SEARCH_READY;
                end
                SEARCH_READY:
                    if (search_take) begin
                        search_word <= search_word_next;
                        if (!(&search_word_next))
                            search_state <= SEARCH_FIND;
                        else if (search_last_group)
                            search_state <= SEARCH_EMPTY;
                        else begin
                            search_group       <= search_group_after;
                            search_group_after <= search_group_after + 1'b1;
                            search_state       <= SEARCH_FETCH;
                        end
                    end
                default: ;
            endcase
            if (state == ROW_END)
                search_state <= SEARCH_IDLE;
        end

    wire                  search_read       = search_restart ||
                                              (search_state == SEARCH_FETCH && &search_fetched &&
                                               !search_last_group) ||
                                              (search_state == SEARCH_READY && search_take &&
                                               &search_word_next && !search_last_group);
    // The group after the current one is held in a register, so the read
    // address needs no adder
    wire [GROUP_BITS-1:0] search_read_group = search_restart ? {GROUP_BITS{1'b0}}
                                                             : search_group_after;

    // =======================================================================
    // Root pipeline
    // =======================================================================
    // A token reads the parent and box of its label, and two clocks later
    // either moves one step up the tree, pointing the previous label at its
    // grandparent, or has reached a root. A join token then merges that root
    // into the run's root, and a resolve token writes it into the run table.
    // Within one run the merges commute, so a recirculating token may fall
    // behind younger ones.

    reg                   emit_valid;
    reg                   emit_resolve;
    reg  [LABEL_BITS-1:0] emit_label;
    reg  [RUN_BITS-1:0]   emit_index;
    reg  [COORD_BITS-1:0] emit_start;
    reg  [COORD_BITS-1:0] emit_end;

    reg                   stage1_valid;
    reg                   stage1_resolve;
    reg  [LABEL_BITS-1:0] stage1_label;
    reg                   stage1_climbed;
    reg  [LABEL_BITS-1:0] stage1_previous;
    reg  [RUN_BITS-1:0]   stage1_index;
    reg  [COORD_BITS-1:0] stage1_start;
    reg  [COORD_BITS-1:0] stage1_end;

    reg                   stage2_valid;
    reg                   stage2_resolve;
    reg  [LABEL_BITS-1:0] stage2_label;
    reg                   stage2_climbed;
    reg  [LABEL_BITS-1:0] stage2_previous;
    reg  [RUN_BITS-1:0]   stage2_index;
    reg  [COORD_BITS-1:0] stage2_start;
    reg  [COORD_BITS-1:0] stage2_end;
    reg  [LABEL_BITS-1:0] stage2_parent;
    reg  [BOX_BITS-1:0]   stage2_box;

    // The climb flag is a register loaded from the values that stage 2 takes
    // in the same clock, so it equals the compare of stage 2 at every clock
    // and the table address is selected from a register.
    reg                   climb;
    wire                  at_root     = stage2_valid && !climb;
    wire                  pipe_empty  = !stage1_valid && !stage2_valid;
    wire                  issue_valid = climb || emit_valid;

    reg                   scan_box_read;
    reg  [LABEL_BITS-1:0] scan_label;

    // Both label tables are read every clock; a result is used only in the
    // clock after its read.
    assign label_read         = 1'b1;
    assign label_read_address = scan_box_read ? scan_label :
                                climb         ? stage2_parent : emit_label;

    always @(posedge clk or posedge reset)
        if (reset) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            climb        <= 1'b0;
        end else begin
            stage1_valid <= issue_valid;
            stage2_valid <= stage1_valid;
            climb        <= stage1_valid && !parent_read_root;
        end

    always @(posedge clk) begin
        if (climb) begin
            stage1_resolve  <= stage2_resolve;
            stage1_label    <= stage2_parent;
            stage1_climbed  <= 1'b1;
            stage1_previous <= stage2_label;
            stage1_index    <= stage2_index;
            stage1_start    <= stage2_start;
            stage1_end      <= stage2_end;
        end else begin
            stage1_resolve  <= emit_resolve;
            stage1_label    <= emit_label;
            stage1_climbed  <= 1'b0;
            stage1_previous <= emit_label;
            stage1_index    <= emit_index;
            stage1_start    <= emit_start;
            stage1_end      <= emit_end;
        end

        stage2_resolve  <= stage1_resolve;
        stage2_label    <= stage1_label;
        stage2_climbed  <= stage1_climbed;
        stage2_previous <= stage1_previous;
        stage2_index    <= stage1_index;
        stage2_start    <= stage1_start;
        stage2_end      <= stage1_end;
        stage2_parent   <= parent_read_data;
        stage2_box      <= box_read_data;
    end

    // =======================================================================
    // Run state
    // =======================================================================

    reg  [COORD_BITS-1:0] run_first;
    reg  [COORD_BITS-1:0] run_last;
    reg                   skip_possible;
    reg  [COORD_BITS-1:0] skip_below;
    reg  [COORD_BITS:0]   touch_limit;
    reg                   run_closes_row;
    reg                   root_valid;
    reg  [LABEL_BITS-1:0] root;
    reg  [COORD_BITS-1:0] box_x0, box_y0, box_x1, box_y1;
    reg                   held_valid;
    reg                   held_labelled;
    reg  [LABEL_BITS-1:0] held_label;
    reg  [COORD_BITS:0]   held_reach;
    reg                   mark_queued;
    reg                   mark_pending;
    reg  [RUN_BITS-1:0]   resolve_limit;
    reg  [RUN_BITS-1:0]   resolve_index;
    reg  [GROUP_BITS-1:0] scan_group;
    reg  [GROUP_BITS-1:0] scan_next;
    reg                   scan_loaded;
    reg  [15:0]           scan_bits;
    reg                   scan_single;
    reg                   scan_final;
    reg                   scan_emit;

    wire [COORD_BITS-1:0] stage2_x0 = stage2_box[4*COORD_BITS-1:3*COORD_BITS];
    wire [COORD_BITS-1:0] stage2_y0 = stage2_box[3*COORD_BITS-1:2*COORD_BITS];
    wire [COORD_BITS-1:0] stage2_x1 = stage2_box[2*COORD_BITS-1:COORD_BITS];
    wire [COORD_BITS-1:0] stage2_y1 = stage2_box[COORD_BITS-1:0];

    wire                  join_root = at_root && !stage2_resolve;
    wire                  merge     = join_root && root_valid && stage2_label != root;
    wire [LABEL_BITS-1:0] merge_low  = stage2_label < root ? stage2_label : root;
    wire [LABEL_BITS-1:0] merge_high = stage2_label < root ? root : stage2_label;

    // Root flag of the parent write, in the write's order of choice
    always @(posedge clk)
        parent_store_root <= climb && stage2_climbed ? stage2_parent == stage2_previous : !merge;

`ifndef SYNTHESIS
    always @(posedge clk)
        if (parent_store && parent_store_root != (parent_store_data == parent_store_address))
            $display("ERROR %m: root flag of label %0d disagrees with its parent %0d at %0t",
                     parent_store_address, parent_store_data, $time);
`endif

    // =======================================================================
    // Sequencer
    // =======================================================================

    wire take_run     = (state == TAKE || (state == FINISH && pipe_empty && !run_closes_row &&
                                           (root_valid || free_ready || free_none))) && run_valid;
    // An entry above is skipped when it ends before run_first - 1 and
    // touches when it starts by run_last + 1; both bounds are set at the take.
    wire held_touches = held_valid && held_labelled && held_reach >= {1'b0, run_start};
    wire head_skipped = skip_possible && head_end < skip_below;
    wire head_touches = {1'b0, head_start} <= touch_limit;

    wire cursor_step  = state == CURSOR && head_valid && (head_skipped ||
                        (head_touches && (!head_labelled || !climb)));
    wire resolve_step = state == RESOLVE && head_valid && (!head_labelled || !climb);
    wire finish_now   = state == FINISH && pipe_empty && (root_valid || free_ready || free_none);

    wire [3:0]  scan_bit       = lowest_set(scan_bits);
    wire [15:0] scan_remaining = scan_bits & (scan_bits - 16'd1);
    wire [15:0] scan_used      = used_read_data;
    wire [15:0] scan_touched   = marks_read_data[15:0];
    wire [15:0] scan_merged    = marks_read_data[31:16];
    wire [15:0] scan_closed    = scan_final ? scan_used : scan_used & ~scan_touched & ~scan_merged;
    wire [15:0] scan_kept      = scan_final ? 16'h0000 : scan_used & scan_touched & ~scan_merged;
    wire        scan_last      = scan_next == LAST_GROUP;
    // scan_single marks a word with one closed label or none, registered so
    // that the load decision starts from a flip-flop.
    wire        scan_load      = state == SCAN_BITS && scan_single && !scan_loaded;
    wire        scan_over      = state == SCAN_BITS && scan_single && scan_loaded;

    // Both counts are sums of products over the nibbles of the word, since
    // adders or a subtract on the carry chain put a chain in the scan path.
    // A word has three or more bits set when a nibble has three, when a
    // nibble has two and another has one, or when three nibbles have one.
    function [3:0] nibbles_with_one(input [15:0] bits);
        integer n;
        for (n = 0; n < 4; n = n + 1)
            nibbles_with_one[n] = |bits[4*n +: 4];
    endfunction

    function [3:0] nibbles_with_two(input [15:0] bits);
        integer n;
        reg [3:0] b;
        for (n = 0; n < 4; n = n + 1) begin
            b                   = bits[4*n +: 4];
            nibbles_with_two[n] = (b[0] & b[1]) | (b[0] & b[2]) | (b[0] & b[3]) |
                                  (b[1] & b[2]) | (b[1] & b[3]) | (b[2] & b[3]);
        end
    endfunction

    function [3:0] nibbles_with_three(input [15:0] bits);
        integer n;
        reg [3:0] b;
        for (n = 0; n < 4; n = n + 1) begin
            b                     = bits[4*n +: 4];
            nibbles_with_three[n] = (b[0] & b[1] & b[2]) | (b[0] & b[1] & b[3]) |
                                    (b[0] & b[2] & b[3]) | (b[1] & b[2] & b[3]);
        end
    endfunction

    function single(input [15:0] bits);
        reg [3:0] any;
        begin
            any    = nibbles_with_one(bits);
            single = ~|nibbles_with_two(bits) &&
                     !((any[0] & any[1]) | (any[0] & any[2]) | (any[0] & any[3]) |
                       (any[1] & any[2]) | (any[1] & any[3]) | (any[2] & any[3]));
        end
    endfunction

    function at_most_two(input [15:0] bits);
        reg [3:0] any, two;
        begin
            any         = nibbles_with_one(bits);
            two         = nibbles_with_two(bits);
            at_most_two = ~|nibbles_with_three(bits) &&
                          !((any[0] & any[1] & any[2]) | (any[0] & any[1] & any[3]) |
                            (any[0] & any[2] & any[3]) | (any[1] & any[2] & any[3])) &&
                          !((two[0] & (any[1] | any[2] | any[3])) | (two[1] & (any[0] | any[2] | any[3])) |
                            (two[2] & (any[0] | any[1] | any[3])) | (two[3] & (any[0] | any[1] | any[2])));
        end
    endfunction

    assign run_pop    = take_run;
    assign reader_pop = cursor_step || resolve_step;

    always @* begin
        emit_valid   = 1'b0;
        emit_resolve = 1'b0;
        emit_label   = state == TAKE || state == FINISH ? held_label : head_label;
        emit_index   = resolve_index;
        emit_start   = head_start;
        emit_end     = head_end;
        if (take_run) begin
            emit_valid = held_touches && run_present;
        end else if (cursor_step) begin
            emit_valid = !head_skipped && head_labelled;
        end else if (resolve_step) begin
            emit_valid   = head_labelled;
            emit_resolve = 1'b1;
        end
    end

    always @(posedge clk or posedge reset)
        if (reset) begin
            state          <= IDLE;
            row            <= {COORD_BITS{1'b0}};
            current_count  <= {RUN_BITS{1'b0}};
            above_count    <= {RUN_BITS{1'b0}};
            run_closes_row <= 1'b0;
            root_valid     <= 1'b0;
            held_valid     <= 1'b0;
            resolve_limit  <= {RUN_BITS{1'b0}};
            resolve_index  <= {RUN_BITS{1'b0}};
            scan_group     <= {GROUP_BITS{1'b0}};
            scan_next      <= {GROUP_BITS{1'b0}};
            scan_loaded    <= 1'b0;
            scan_final     <= 1'b0;
            scan_emit      <= 1'b0;
            scan_box_read  <= 1'b0;
            done           <= 1'b0;
            overflow       <= 1'b0;
            box_valid      <= 1'b0;
        end else begin
            done      <= 1'b0;
            scan_box_read <= state == SCAN_BITS && scan_bits != 16'h0000;
            scan_emit     <= scan_box_read;
            box_valid     <= scan_emit;

            // join decisions
            if (join_root) begin
                if (!root_valid) begin
                    root_valid <= 1'b1;
                    root       <= stage2_label;
                end else if (merge) begin
                    root          <= merge_low;
                    resolve_limit <= current_count;
                end
            end

            // next run
            if (take_run) begin
                run_first      <= run_start;
                run_last       <= run_end;
                skip_possible  <= run_start != {COORD_BITS{1'b0}};
                skip_below     <= run_start - 1'b1;
                touch_limit    <= {1'b0, run_end} + 1'b1;
                run_closes_row <= run_row_end;
                root_valid     <= 1'b0;
                state          <= run_present ? CURSOR : ROW_END;
            end

            if (cursor_step && !head_skipped) begin
                held_valid    <= 1'b1;
                held_labelled <= head_labelled;
                held_label    <= head_label;
                held_reach    <= {1'b0, head_end} + 1'b1;
            end

            if (resolve_step)
                resolve_index <= resolve_index + 1'b1;

            if (finish_now) begin
                current_count <= current_count + 1'b1;
                if (!root_valid && !free_ready)
                    overflow <= 1'b1;
            end

            case (state)
                IDLE:
                    if (start) begin
                        state     <= CLEAR;
                        scan_next <= {GROUP_BITS{1'b0}};
                        overflow  <= 1'b0;
                    end

                CLEAR:
                    if (scan_last) begin
                        state       <= ROW_START;
                        row         <= {COORD_BITS{1'b0}};
                        above_count <= {RUN_BITS{1'b0}};
                    end else begin
                        scan_next <= scan_next + 1'b1;
                    end

                ROW_START: begin
                    state         <= TAKE;
                    current_count <= {RUN_BITS{1'b0}};
                    held_valid    <= 1'b0;
                    resolve_limit <= {RUN_BITS{1'b0}};
                end

                CURSOR:
                    if (reader_exhausted || (head_valid && !head_skipped && !head_touches))
                        state <= FINISH;

                FINISH:
                    if (finish_now && run_closes_row)
                        state <= ROW_END;
                    else if (finish_now && !take_run)
                        state <= TAKE;

                // the scan reads the marks only after the last update
                ROW_END: begin
                    resolve_index <= {RUN_BITS{1'b0}};
                    scan_final    <= 1'b0;
                    if (!mark_queued && !mark_pending)
                        state <= resolve_limit != {RUN_BITS{1'b0}} ? RESOLVE : SCAN_ISSUE;
                end

                RESOLVE:
                    if (reader_exhausted && pipe_empty)
                        state <= SCAN_ISSUE;

                // A group's closed labels load in the clock that emits the
                // previous group's last one, and the next group is read then.
                SCAN_ISSUE: begin
                    state       <= SCAN_BITS;
                    scan_next   <= {GROUP_BITS{1'b0}};
                    scan_loaded <= 1'b0;
                    scan_bits   <= 16'h0000;
                    scan_single <= 1'b1;
                end

                SCAN_BITS:
                    if (scan_load) begin
                        scan_bits   <= scan_closed;
                        scan_single <= single(scan_closed);
                        scan_group  <= scan_next;
                        if (scan_last)
                            scan_loaded <= 1'b1;
                        else
                            scan_next <= scan_next + 1'b1;
                    end else if (scan_over) begin
                        scan_bits   <= 16'h0000;
                        scan_single <= 1'b1;
                        if (scan_final || row != LAST_ROW) begin
                            state       <= scan_final ? DONE : ROW_START;
                            row         <= row + 1'b1;
                            above_count <= current_count;
                        end else begin
                            scan_final <= 1'b1;
                            state      <= SCAN_ISSUE;
                        end
                    end else begin
                        scan_bits   <= scan_remaining;
                        scan_single <= at_most_two(scan_bits);
                    end

                DONE:
                    if (!scan_box_read && !scan_emit && !box_valid) begin
                        done  <= 1'b1;
                        state <= IDLE;
                    end

                default: ;
            endcase
        end

    // Join box: the run's span grown by each root it reaches
    always @(posedge clk) begin
        if (take_run) begin
            box_x0 <= run_start;
            box_y0 <= row;
            box_x1 <= run_end;
            box_y1 <= row;
        end else if (join_root && (!root_valid || merge)) begin
            if (stage2_x0 < box_x0) box_x0 <= stage2_x0;
            if (stage2_y0 < box_y0) box_y0 <= stage2_y0;
            if (stage2_x1 > box_x1) box_x1 <= stage2_x1;
            if (stage2_y1 > box_y1) box_y1 <= stage2_y1;
        end

        if (state == SCAN_BITS)
            scan_label <= {scan_group, scan_bit};
        if (scan_emit)
            box <= box_read_data;
    end

    // =======================================================================
    // Mark updates
    // =======================================================================
    // Queue, read, set one bit, write back. Two updates of one word in
    // consecutive clocks would read the word in the clock of its write, so
    // the later one takes the word just written instead.

    wire [LABEL_BITS-1:0] finish_label       = root_valid ? root : free_label;
    wire                  finish_owns        = root_valid || free_ready;
    wire                  mark_request       = (finish_now && finish_owns) || merge;
    wire [LABEL_BITS-1:0] mark_request_label = merge ? merge_high : finish_label;

    reg                   mark_queued_merge;
    reg  [LABEL_BITS-1:0] mark_queued_label;
    reg  [GROUP_BITS-1:0] mark_group;
    reg  [31:0]           mark_bits;
    reg                   mark_forward;
    reg  [31:0]           mark_written;

    wire [31:0]           mark_word     = mark_forward ? mark_written : marks_read_data;
    wire                  mark_collides = mark_pending && mark_group == mark_queued_label[LABEL_BITS-1:4];

    always @(posedge clk or posedge reset)
        if (reset) begin
            mark_queued  <= 1'b0;
            mark_pending <= 1'b0;
        end else begin
            mark_queued  <= mark_request;
            mark_pending <= mark_queued;
        end

    always @(posedge clk) begin
        if (mark_request) begin
            mark_queued_merge <= merge;
            mark_queued_label <= mark_request_label;
        end
        mark_forward <= mark_queued && mark_collides;
        mark_written <= mark_word | mark_bits;
        if (mark_queued) begin
            mark_group <= mark_queued_label[LABEL_BITS-1:4];
            mark_bits  <= mark_queued_merge ? (32'h0001_0000 << mark_queued_label[3:0])
                                            : (32'h0000_0001 << mark_queued_label[3:0]);
        end
    end

    // =======================================================================
    // Memory writes and reads
    // =======================================================================

    always @* begin
        reader_restart       = 1'b0;
        reader_restart_bank  = !current_bank;
        reader_restart_limit = above_count;
        search_restart       = state == ROW_START;
        search_take          = finish_now && !root_valid && free_ready;

        runs_write           = 1'b0;
        runs_write_address   = {current_bank, current_count};
        runs_write_data      = {finish_owns, finish_label, run_first, run_last};

        parent_write         = 1'b0;
        parent_write_address = free_label;
        parent_write_data    = free_label;

        box_write            = finish_now && finish_owns;
        box_write_address    = finish_label;
        box_write_data       = {box_x0, box_y0, box_x1, box_y1};

        used_write           = 1'b0;
        used_write_address   = search_group;
        used_write_data      = search_word_next & (search_last_group ? LAST_GROUP_LABELS : 16'hFFFF);
        used_read            = search_read;
        used_read_address    = search_read_group;

        marks_write          = 1'b0;
        marks_write_address  = scan_next;
        marks_write_data     = 32'h0000_0000;
        marks_read           = 1'b0;
        marks_read_address   = scan_next;

        if (state == ROW_START) begin
            reader_restart = 1'b1;
        end else if (state == ROW_END) begin
            reader_restart       = 1'b1;
            reader_restart_bank  = current_bank;
            reader_restart_limit = resolve_limit;
        end

        if (finish_now) begin
            runs_write = 1'b1;
            if (!root_valid && free_ready) begin
                parent_write = 1'b1;
                used_write   = 1'b1;
            end
        end else if (at_root && stage2_resolve) begin
            runs_write         = 1'b1;
            runs_write_address = {current_bank, stage2_index};
            runs_write_data    = {1'b1, stage2_label, stage2_start, stage2_end};
        end

        // path splitting and merges
        if (climb && stage2_climbed) begin
            parent_write         = 1'b1;
            parent_write_address = stage2_previous;
            parent_write_data    = stage2_parent;
        end else if (merge) begin
            parent_write         = 1'b1;
            parent_write_address = merge_high;
            parent_write_data    = merge_low;
        end

        // used and mark words
        case (state)
            CLEAR: begin
                used_write         = 1'b1;
                used_write_address = scan_next;
                used_write_data    = 16'h0000;
                marks_write        = 1'b1;
            end
            SCAN_ISSUE: begin
                used_read          = 1'b1;
                used_read_address  = {GROUP_BITS{1'b0}};
                marks_read         = 1'b1;
                marks_read_address = {GROUP_BITS{1'b0}};
            end
            // addresses follow the state alone; the load only enables
            SCAN_BITS: begin
                used_write         = scan_load;
                used_write_address = scan_next;
                used_write_data    = scan_kept;
                marks_write        = scan_load;
                used_read          = scan_load && !scan_last;
                used_read_address  = scan_next + 1'b1;
                marks_read         = scan_load && !scan_last;
                marks_read_address = scan_next + 1'b1;
            end
            default: ;
        endcase

        if (mark_pending) begin
            marks_write         = 1'b1;
            marks_write_address = mark_group;
            marks_write_data    = mark_word | mark_bits;
        end
        if (mark_queued) begin
            marks_read          = !mark_collides;
            marks_read_address  = mark_queued_label[LABEL_BITS-1:4];
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (mark_pending && (scan_load || state == CLEAR))
            $display("ERROR %m: mark update meets the scan at %0t", $time);
        if (finish_now && current_count == RUN_FULL)
            $display("ERROR %m: more than %0d runs in row %0d at %0t", RUN_LIMIT, row, $time);
        if (take_run && run_present && row == FRAME_ROWS)
            $display("ERROR %m: run below the last row at %0t", $time);
    end
`endif
endmodule

`default_nettype wire
