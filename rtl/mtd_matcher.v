// ---------------------------------------------------------------------------
// mtd_matcher.v   9x9 block matcher with sub-pixel refinement
// ---------------------------------------------------------------------------
`default_nettype none
`include "mtd_defs.vh"

module mtd_matcher #(
    parameter WIDTH  = 1920,
    parameter HEIGHT = 1080,
    parameter RANGE  = 16
) (
    input  wire                      clk,
    input  wire                      reset,
    input  wire                      stream_valid,
    input  wire [`STREAM_WIDTH-1:0]  stream_data,
    input  wire [15:0]               stream_tag,
    input  wire [31:0]               time_us,
    input  wire [`CFG_WIDTH-1:0]     configuration,
    output reg                       pair_valid,
    output reg  [31:0]               pair_data,
    output reg                       frame_end,
    output reg  [`BANK_WIDTH-1:0]    frame_descriptor
);

    // =======================================================================
    // Geometry
    // =======================================================================

    localparam PITCH       = 2*RANGE + 11;
    localparam SPAN        = 2*RANGE + 3;
    localparam TILES_X     = WIDTH / PITCH;
    localparam TILES_Y     = HEIGHT / PITCH;
    localparam ORIGIN_X    = (WIDTH - TILES_X*PITCH) / 2;
    localparam ORIGIN_Y    = (HEIGHT - TILES_Y*PITCH) / 2;

    localparam X_BITS      = $clog2(WIDTH);
    localparam Y_BITS      = $clog2(HEIGHT);

    // template store ring of TILES_Y + 1 tile rows, 18 words a template
    localparam TEMPLATE_WORDS = 18;
    localparam ROW_WORDS      = TILES_X * TEMPLATE_WORDS;
    localparam STORE_WORDS    = (TILES_Y + 1) * ROW_WORDS;
    localparam STORE_BITS     = $clog2(STORE_WORDS);

    // score line, one word per candidate column
    localparam LINE_WORDS  = TILES_X * SPAN;
    localparam INDEX_BITS  = $clog2(LINE_WORDS);

    // Template words are written at window offsets CUT_FIRST to CUT_LAST of
    // the cut row. Window column 8 supplies the low halves, and the column
    // that has just left the window supplies the high halves.
    localparam CUT_ROW     = RANGE + 1;
    localparam CUT_FIRST   = RANGE - 7;
    localparam CUT_LAST    = RANGE + 10;

    localparam SAD_LATENCY = 1 + $clog2(81);

    // A pair leaves 38 clocks after the word of its tile's last pixel, and
    // frame_end follows the eof word by DRAIN + 2 clocks. That leaves 12
    // clocks of margin when the eof word is itself the last tile's pixel.
    localparam DRAIN       = 48;

    // compared one pixel (one line) ahead, two before the first window
    localparam START_COLUMN_AT = ORIGIN_X + 6;
    localparam START_ROW_AT    = ORIGIN_Y + 6;
    localparam BACK_WORDS      = STORE_WORDS - ROW_WORDS;

    localparam [X_BITS-1:0]     START_COLUMN = START_COLUMN_AT[X_BITS-1:0];
    localparam [Y_BITS-1:0]     START_ROW    = START_ROW_AT[Y_BITS-1:0];
    localparam [5:0]            LAST_OFFSET  = PITCH[5:0] - 6'd1;
    localparam [5:0]            LAST_WINDOW  = SPAN[5:0] - 6'd1;
    localparam [5:0]            LAST_TILE_X  = TILES_X[5:0] - 6'd1;
    localparam [5:0]            LAST_TILE_Y  = TILES_Y[5:0] - 6'd1;
    localparam [5:0]            CUT_ROW_AT   = CUT_ROW[5:0];
    localparam [5:0]            CUT_FIRST_AT = CUT_FIRST[5:0];
    localparam [5:0]            CUT_LAST_AT  = CUT_LAST[5:0];
    localparam [STORE_BITS:0]   STORE_END    = STORE_WORDS[STORE_BITS:0];
    localparam [STORE_BITS-1:0] TILE_STEP    = TEMPLATE_WORDS[STORE_BITS-1:0];
    localparam [STORE_BITS-1:0] ROW_STEP     = ROW_WORDS[STORE_BITS-1:0];
    localparam [STORE_BITS-1:0] BACK_STEP    = BACK_WORDS[STORE_BITS-1:0];

    // Address in the template ring. The wrap is found by comparing the
    // address with a constant, and both sums add a constant, so the three
    // carry chains run side by side.
    function [STORE_BITS-1:0] ring_add(input [STORE_BITS-1:0] address, input [STORE_BITS-1:0] step);
        begin
            if ({1'b0, address} >= STORE_END - {1'b0, step})
                ring_add = address + (step - STORE_END[STORE_BITS-1:0]);
            else
                ring_add = address + step;
        end
    endfunction

    // Offsets and tile numbers have six bits and the pair count eleven. The
    // read-ahead of a template takes 30 clocks, which PITCH must exceed. A
    // geometry outside these limits stops elaboration on a missing module.
    generate
        if (RANGE < 10 || RANGE > 26 || TILES_X > 63 || TILES_Y > 63 || TILES_X*TILES_Y > 2047)
            begin : unsupported_geometry
                mtd_matcher_geometry_out_of_range check ();
            end
    endgenerate

    // =======================================================================
    // Stream input
    // =======================================================================

    reg                     in_valid;
    reg                     in_sof;
    reg                     in_eof;
    reg                     in_open;
    reg                     in_close;
    reg                     in_pixel;
    reg                     column_step;
    reg                     row_step;
    reg [7:0]               in_data;
    reg                     in_good;
    reg [15:0]              in_tag;
    reg [31:0]              in_time;

    reg                     frame_open;

    // A word is open from its frame's sof to its eof. Whether the next word
    // is open, and which position register it steps, is decided as it is
    // registered, so the position logic starts from flags. A bad frame ends
    // with a word that carries no pixel.
    wire next_sof   = stream_valid && stream_data[`STREAM_SOF];
    wire next_eof   = stream_valid && stream_data[`STREAM_EOF];
    wire open_after = (in_valid && in_open) ? !in_eof : frame_open;
    wire next_open  = next_sof || open_after;
    wire next_pixel = stream_valid && !(stream_data[`STREAM_EOF] && !stream_data[`STREAM_GOOD]) && next_open;
    wire next_inner = stream_valid && !stream_data[`STREAM_EOF] && next_open;

    always @(posedge clk or posedge reset)
        if (reset) begin
            in_valid    <= 1'b0;
            in_sof      <= 1'b0;
            in_eof      <= 1'b0;
            in_open     <= 1'b0;
            in_close    <= 1'b0;
            in_pixel    <= 1'b0;
            column_step <= 1'b0;
            row_step    <= 1'b0;
        end else begin
            in_valid    <= stream_valid;
            in_sof      <= next_sof;
            in_eof      <= next_eof;
            in_open     <= next_open;
            in_close    <= next_eof && next_open;
            in_pixel    <= next_pixel;
            column_step <= next_inner && !stream_data[`STREAM_EOL];
            row_step    <= next_inner && stream_data[`STREAM_EOL];
        end

    always @(posedge clk) begin
        in_data <= stream_data[`STREAM_PIXEL];
        in_good <= stream_data[`STREAM_GOOD];
        in_tag  <= stream_tag;
        in_time <= time_us;
    end

    // =======================================================================
    // Frame control
    // =======================================================================

    reg [`CFG_WIDTH-1:0]    snapshot;
    reg                     templates_present;
    reg                     frame_broken;
    reg                     start_pending;
    reg                     match_present;
    reg [15:0]              texture_min;
    reg [4:0]               uniqueness;

    always @(posedge clk)
        if (in_sof)
            snapshot <= configuration;

    // A frame's thresholds take effect only once the previous frame has
    // drained, so its last tiles are still judged by its own snapshot.
    reg  closing;
    wire start_apply = start_pending && !closing;

    always @(posedge clk or posedge reset)
        if (reset) begin
            frame_open        <= 1'b0;
            templates_present <= 1'b0;
            frame_broken      <= 1'b0;
            start_pending     <= 1'b0;
            match_present     <= 1'b0;
            texture_min       <= 16'd0;
            uniqueness        <= 5'd0;
        end else begin
            frame_open <= open_after;

            // A start of frame inside an open frame finds the position
            // registers mid-frame, so that frame neither matches nor cuts.
            if (in_close)
                templates_present <= in_good && !frame_broken;
            else if (in_sof && frame_open)
                templates_present <= 1'b0;

            if (in_sof)
                frame_broken <= frame_open;

            if (in_sof)
                start_pending <= 1'b1;
            else if (start_apply)
                start_pending <= 1'b0;

            if (start_apply) begin
                match_present <= templates_present;
                texture_min   <= snapshot[`CFG_TEXTURE_MIN];
                uniqueness    <= snapshot[`CFG_UNIQUENESS];
            end
        end

    // =======================================================================
    // End of frame
    // =======================================================================
    // The eof is handled one clock after stage A. An eof that arrives while
    // the previous frame still drains releases that frame at once, so every
    // eof gets its own frame_end. The release is decided a clock ahead from
    // the next-state terms, because it enables all descriptor registers.

    reg                     close_event;
    reg                     close_event_good;
    reg [15:0]              close_event_tag;
    reg [31:0]              close_event_time;
    reg [5:0]               drain;
    reg                     drain_last;
    reg                     handover;
    reg [15:0]              close_tag;
    reg                     close_good;
    reg [31:0]              close_time;
    reg [`CFG_WIDTH-1:0]    close_config;
    reg [10:0]              pair_count;

    wire [`BANK_WIDTH-1:0] descriptor;

    assign descriptor[`BANK_TAG]    = close_tag;
    assign descriptor[`BANK_GOOD]   = close_good;
    assign descriptor[`BANK_COUNT]  = pair_count;
    assign descriptor[`BANK_TIME]   = close_time;
    assign descriptor[`BANK_CONFIG] = close_config;

    wire closing_next    = close_event || (closing && !drain_last);
    wire drain_last_next = !close_event && closing && (drain == 6'd1);
    wire handover_next   = closing_next && (in_close || drain_last_next);

    always @(posedge clk) begin
        close_event_good <= in_good;
        close_event_tag  <= in_tag;
        close_event_time <= in_time;
    end

    always @(posedge clk or posedge reset)
        if (reset) begin
            close_event <= 1'b0;
            closing     <= 1'b0;
            drain       <= 6'd0;
            drain_last  <= 1'b0;
            handover    <= 1'b0;
            frame_end   <= 1'b0;
            pair_count  <= 11'd0;
        end else begin
            close_event <= in_close;
            closing     <= closing_next;
            drain_last  <= drain_last_next;
            handover    <= handover_next;
            frame_end   <= handover;

            if (close_event)
                drain <= DRAIN - 2;
            else if (closing)
                drain <= drain - 1'b1;

            if (handover)
                pair_count <= {10'd0, pair_valid};
            else if (pair_valid)
                pair_count <= pair_count + 1'b1;
        end

    // The closing frame's fields and the descriptor have no reset. A
    // handover always follows the close event that loads the fields, and
    // the descriptor is read only with frame_end.
    always @(posedge clk) begin
        if (close_event) begin
            close_tag    <= close_event_tag;
            close_good   <= close_event_good;
            close_time   <= close_event_time;
            close_config <= snapshot;
        end

        if (handover)
            frame_descriptor <= descriptor;
    end

    // =======================================================================
    // Pixel position and tile phase
    // =======================================================================
    // The registers describe the next pixel. They return to the state of
    // pixel (0, 0) at every end of frame, which is outside the grid because
    // ORIGIN_X + 8 and ORIGIN_Y + 8 are never zero, so a start of frame
    // needs no override. Every comparison of an offset is made when the
    // offset is stepped and kept as a flag, so stage A only combines flags.

    reg  [X_BITS-1:0]     column;
    reg                   column_start;
    reg                   column_run;
    reg  [5:0]            column_offset;
    reg                   column_window;
    reg                   column_first;
    reg                   column_last;
    reg                   column_wrap;
    reg                   column_cut;
    reg  [5:0]            column_cut_step;
    reg  [5:0]            column_tile;
    reg                   column_last_tile;
    reg  [INDEX_BITS-1:0] column_index;
    reg  [STORE_BITS-1:0] column_address;

    reg  [Y_BITS-1:0]     row;
    reg                   row_start;
    reg                   row_run;
    reg  [5:0]            row_offset;
    reg                   row_window;
    reg                   row_last;
    reg                   row_wrap;
    reg                   row_cut;
    reg  [5:0]            row_tile;
    reg                   row_last_tile;
    reg  [STORE_BITS-1:0] row_address;

    reg  [STORE_BITS-1:0] ring_write;

    wire                  in_grid   = column_run && row_run;
    wire                  candidate = in_grid && column_window && row_window;
    wire                  first     = candidate && column_first;
    wire                  last      = candidate && column_last;
    wire                  tile_done = last && row_last;
    wire                  cut       = in_grid && column_cut && row_cut;

    wire [5:0]            column_next = (column_start || column_wrap) ? 6'd0 : column_offset + 1'b1;
    wire [5:0]            row_next    = (row_start || row_wrap) ? 6'd0 : row_offset + 1'b1;
    wire [5:0]            tile_next   = column_start ? 6'd0 : column_tile + 1'b1;
    wire [5:0]            stack_next  = row_start ? 6'd0 : row_tile + 1'b1;

    always @(posedge clk or posedge reset)
        if (reset) begin
            column         <= {X_BITS{1'b0}};
            column_start   <= 1'b0;
            column_run     <= 1'b0;
            row            <= {Y_BITS{1'b0}};
            row_start      <= 1'b0;
            row_run        <= 1'b0;
            ring_write     <= BACK_STEP;
        end else begin
            // the ring moves back one tile row a frame
            if (in_sof)
                ring_write <= ring_add(ring_write, BACK_STEP);

            if (in_close || row_step) begin
                column       <= {X_BITS{1'b0}};
                column_start <= 1'b0;
                column_run   <= 1'b0;
            end else if (column_step) begin
                column       <= column + 1'b1;
                column_start <= column == START_COLUMN;
                if (column_start)
                    column_run <= 1'b1;
                else if (column_wrap && column_last_tile)
                    column_run <= 1'b0;
            end

            if (in_close) begin
                row       <= {Y_BITS{1'b0}};
                row_start <= 1'b0;
                row_run   <= 1'b0;
            end else if (row_step) begin
                row       <= row + 1'b1;
                row_start <= row == START_ROW;
                if (row_start)
                    row_run <= 1'b1;
                else if (row_wrap && row_last_tile)
                    row_run <= 1'b0;
            end
        end

    // tile phase along the line
    always @(posedge clk)
        if (column_step && (column_start || column_run)) begin
            column_offset    <= column_next;
            column_window    <= column_next <= LAST_WINDOW;
            column_first     <= column_next == 6'd0;
            column_last      <= column_next == LAST_WINDOW;
            column_wrap      <= column_next == LAST_OFFSET;
            column_cut       <= (column_next >= CUT_FIRST_AT) && (column_next <= CUT_LAST_AT);
            column_cut_step  <= column_next - CUT_FIRST_AT;
            column_index     <= column_start ? {INDEX_BITS{1'b0}} : column_index + {{(INDEX_BITS - 1){1'b0}}, candidate};
            if (column_start || column_wrap) begin
                column_tile      <= tile_next;
                column_last_tile <= tile_next == LAST_TILE_X;
                column_address   <= column_start ? row_address : column_address + TILE_STEP;
            end
        end

    // tile phase down the frame
    always @(posedge clk)
        if (row_step && (row_start || row_run)) begin
            row_offset <= row_next;
            row_window <= row_next <= LAST_WINDOW;
            row_last   <= row_next == LAST_WINDOW;
            row_wrap   <= row_next == LAST_OFFSET;
            row_cut    <= row_next == CUT_ROW_AT;
            if (row_start || row_wrap) begin
                row_tile      <= stack_next;
                row_last_tile <= stack_next == LAST_TILE_Y;
                row_address   <= row_start ? ring_write : ring_add(row_address, ROW_STEP);
            end
        end

    // =======================================================================
    // Pixel pipeline, stage B
    // =======================================================================

    reg                   b_candidate;
    reg                   b_first;
    reg                   b_next_tile;
    reg                   b_next_pass;
    reg                   b_next_row;
    reg                   b_last;
    reg                   b_final;
    reg                   b_cut;
    reg                   b_cut_high;
    reg  [7:0]            b_pixel;
    reg  [X_BITS-1:0]     b_x;
    reg  [5:0]            b_offset;
    reg  [5:0]            b_row_offset;
    reg  [5:0]            b_tile;
    reg  [5:0]            b_row_tile;
    reg  [INDEX_BITS-1:0] b_index;
    reg  [5:0]            b_cut_step;
    reg  [STORE_BITS-1:0] b_address;

    always @(posedge clk or posedge reset)
        if (reset) begin
            b_candidate <= 1'b0;
            b_first     <= 1'b0;
            b_next_tile <= 1'b0;
            b_next_pass <= 1'b0;
            b_next_row  <= 1'b0;
            b_cut       <= 1'b0;
        end else begin
            b_candidate <= in_pixel && candidate;
            b_first     <= in_pixel && first;
            b_next_tile <= in_pixel && first && !column_last_tile;
            b_next_pass <= in_pixel && first && column_last_tile && !row_last;
            b_next_row  <= in_pixel && first && column_last_tile && row_last && !row_last_tile;
            b_cut       <= in_pixel && cut;
        end

    always @(posedge clk) begin
        b_last        <= last;
        b_final       <= tile_done;
        b_cut_high    <= column_cut_step >= 6'd9;
        b_cut_step    <= column_cut_step;
        b_address     <= column_address;
        b_pixel       <= in_data;
        b_x           <= column;
        b_offset      <= column_offset;
        b_row_offset  <= row_offset;
        b_tile        <= column_tile;
        b_row_tile    <= row_tile;
        b_index       <= column_index;
    end

    // =======================================================================
    // Line buffers
    // =======================================================================
    // Buffer k holds line y - 1 - k. Each pixel moves every buffer's word at
    // its column one buffer down, so no output rotation is needed. A read
    // and a write meet on one address only inside a broken frame, so the
    // collision bypass is left out. Every buffer and every window column
    // has its own copy of the pixel valid, which keeps each enable net
    // local.

    wire [63:0] lines;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : line_buffer
            (* no_rw_check *)
            reg  [7:0] memory [0:WIDTH-1];
            reg  [7:0] read_pixel;
            wire [7:0] write_pixel;
            (* keep *)
            reg        write_enable;

            (* keep *)
            always @(posedge clk or posedge reset)
                if (reset)
                    write_enable <= 1'b0;
                else
                    write_enable <= in_pixel;

            always @(posedge clk)
                read_pixel <= memory[column];

            always @(posedge clk)
                if (write_enable)
                    memory[b_x] <= write_pixel;

            if (k == 0) begin : live
                assign write_pixel = b_pixel;
            end else begin : cascade
                assign write_pixel = lines[64 - 8*k +: 8];
            end

            // bits 63:56 hold line y - 1, bits 7:0 line y - 8
            assign lines[56 - 8*k +: 8] = read_pixel;
        end
    endgenerate

    // =======================================================================
    // Window
    // =======================================================================
    // Column c of the window sits in bits 72c + 71 to 72c, each column with
    // its top row in the low byte. The high half of the column that last
    // left the window is kept for the template cut.

    wire [647:0] window;
    reg  [35:0]  departed;
    (* keep *)
    reg          departed_enable;

    genvar c;
    generate
        for (c = 0; c < 9; c = c + 1) begin : window_column
            reg  [71:0] pixels;
            wire [71:0] entering;
            (* keep *)
            reg         shift;

            (* keep *)
            always @(posedge clk or posedge reset)
                if (reset)
                    shift <= 1'b0;
                else
                    shift <= in_pixel;

            always @(posedge clk)
                if (shift)
                    pixels <= entering;

            if (c == 8) begin : newest
                assign entering = {b_pixel, lines};
            end else begin : older
                assign entering = window[72*(c + 1) +: 72];
            end

            assign window[72*c +: 72] = pixels;
        end
    endgenerate

    (* keep *)
    always @(posedge clk or posedge reset)
        if (reset)
            departed_enable <= 1'b0;
        else
            departed_enable <= in_pixel;

    always @(posedge clk)
        if (departed_enable)
            departed <= window[71:36];

    // stage C, the window of the candidate
    reg                   c_valid;
    reg                   c_first;
    reg                   c_last;
    reg                   c_final;
    reg                   c_cut;
    reg                   c_cut_high;
    reg  [5:0]            c_offset;
    reg  [5:0]            c_row_offset;
    reg  [5:0]            c_tile;
    reg  [5:0]            c_row_tile;
    reg  [INDEX_BITS-1:0] c_index;
    reg  [STORE_BITS-1:0] c_cut_address;

    always @(posedge clk or posedge reset)
        if (reset) begin
            c_valid <= 1'b0;
            c_cut   <= 1'b0;
        end else begin
            c_valid <= b_candidate;
            c_cut   <= b_cut;
        end

    always @(posedge clk) begin
        c_first       <= b_first;
        c_last        <= b_last;
        c_final       <= b_final;
        c_cut_high    <= b_cut_high;
        c_offset      <= b_offset;
        c_row_offset  <= b_row_offset;
        c_tile        <= b_tile;
        c_row_tile    <= b_row_tile;
        c_index       <= b_index;
        c_cut_address <= b_address + {{(STORE_BITS - 6){1'b0}}, b_cut_step};
    end

    // =======================================================================
    // Template store
    // =======================================================================

    reg                   store_write;
    reg  [STORE_BITS-1:0] store_address;
    reg  [35:0]           store_data;

    always @(posedge clk or posedge reset)
        if (reset)
            store_write <= 1'b0;
        else
            store_write <= c_cut;

    always @(posedge clk) begin
        store_address <= c_cut_address;
        store_data    <= c_cut_high ? departed : window[611:576];
    end

    // The template of the next tile is read while the window crosses the
    // current one. After the last tile of a candidate row the first tile of
    // the next candidate row follows. The three cases are decoded in stage
    // A from the position flags.
    reg  [STORE_BITS-1:0] load_row;
    reg  [STORE_BITS-1:0] load_tile;
    reg                   load_start;
    reg  [STORE_BITS-1:0] load_base;

    wire [STORE_BITS-1:0] load_next = ring_add(load_row, ROW_STEP);

    always @(posedge clk or posedge reset)
        if (reset) begin
            load_row   <= {STORE_BITS{1'b0}};
            load_tile  <= {STORE_BITS{1'b0}};
            load_start <= 1'b0;
            load_base  <= {STORE_BITS{1'b0}};
        end else begin
            load_start <= 1'b0;
            if (in_sof) begin
                load_row   <= ring_write;
                load_tile  <= ring_write;
                load_start <= 1'b1;
                load_base  <= ring_write;
            end else if (b_next_tile) begin
                load_tile  <= load_tile + TILE_STEP;
                load_start <= 1'b1;
                load_base  <= load_tile + TILE_STEP;
            end else if (b_next_pass) begin
                load_tile  <= load_row;
                load_start <= 1'b1;
                load_base  <= load_row;
            end else if (b_next_row) begin
                load_row   <= load_next;
                load_tile  <= load_next;
                load_start <= 1'b1;
                load_base  <= load_next;
            end
        end

    // The template swaps with b_first. Each template column and the
    // texture have their own copy of it.
    wire [9:0]   swap;
    wire [647:0] template;
    wire [15:0]  texture;

    generate
        for (c = 0; c < 10; c = c + 1) begin : swap_copy
            (* keep *)
            reg copy;

            (* keep *)
            always @(posedge clk or posedge reset)
                if (reset)
                    copy <= 1'b0;
                else
                    copy <= in_pixel && first;

            assign swap[c] = copy;
        end
    endgenerate

    mtd_matcher_store #(
        .WORDS        (STORE_WORDS),
        .ADDRESS_BITS (STORE_BITS)
    ) store (
        .clk           (clk),
        .reset         (reset),
        .write_enable  (store_write),
        .write_address (store_address),
        .write_data    (store_data),
        .load_start    (load_start),
        .load_base     (load_base),
        .swap          (swap),
        .template      (template),
        .texture       (texture)
    );

    // =======================================================================
    // Search
    // =======================================================================

    wire [14:0] score;

    mtd_matcher_sad #(
        .TERMS (81)
    ) sad (
        .clk    (clk),
        .first  (window),
        .second (template),
        .sum    (score)
    );

    wire        result_valid;
    wire        result_textured;
    wire [5:0]  result_tile_x;
    wire [5:0]  result_tile_y;
    wire [14:0] result_best;
    wire [14:0] result_second;
    wire [5:0]  result_x;
    wire [5:0]  result_y;
    wire [14:0] result_left;
    wire [14:0] result_right;
    wire [14:0] result_up;
    wire [14:0] result_down;

    mtd_matcher_tracker #(
        .TILES_X    (TILES_X),
        .LINE_WORDS (LINE_WORDS),
        .INDEX_BITS (INDEX_BITS),
        .LATENCY    (SAD_LATENCY)
    ) tracker (
        .clk                (clk),
        .reset              (reset),
        .candidate_valid    (c_valid),
        .candidate_first    (c_first),
        .candidate_last     (c_last),
        .candidate_final    (c_final),
        .candidate_textured (texture >= texture_min),
        .candidate_x        (c_offset),
        .candidate_y        (c_row_offset),
        .candidate_tile_x   (c_tile),
        .candidate_tile_y   (c_row_tile),
        .candidate_index    (c_index),
        .score              (score),
        .result_valid       (result_valid),
        .result_textured    (result_textured),
        .result_tile_x      (result_tile_x),
        .result_tile_y      (result_tile_y),
        .result_best        (result_best),
        .result_second      (result_second),
        .result_x           (result_x),
        .result_y           (result_y),
        .result_left        (result_left),
        .result_right       (result_right),
        .result_up          (result_up),
        .result_down        (result_down)
    );

    // =======================================================================
    // Pairs
    // =======================================================================

    wire        refined_valid;
    wire [31:0] refined_data;

    mtd_matcher_refine #(
        .RANGE (RANGE)
    ) refine (
        .clk        (clk),
        .reset      (reset),
        .present    (match_present),
        .uniqueness (uniqueness),
        .request    (result_valid),
        .textured   (result_textured),
        .tile_x     (result_tile_x),
        .tile_y     (result_tile_y),
        .best       (result_best),
        .second     (result_second),
        .best_x     (result_x),
        .best_y     (result_y),
        .left       (result_left),
        .right      (result_right),
        .up         (result_up),
        .down       (result_down),
        .pair_valid (refined_valid),
        .pair_data  (refined_data)
    );

    always @(posedge clk or posedge reset)
        if (reset)
            pair_valid <= 1'b0;
        else
            pair_valid <= refined_valid;

    // the pair is read only with pair_valid
    always @(posedge clk)
        if (refined_valid)
            pair_data <= refined_data;

endmodule

`default_nettype wire
