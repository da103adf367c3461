// ---------------------------------------------------------------------------
// mtd_list_port.v   detection payload FIFO from pix_clk to sys_clk
// ---------------------------------------------------------------------------
`default_nettype none

module mtd_list_port (
    input  wire        pix_clk,
    input  wire        pix_reset,
    input  wire        list_valid,
    output wire        list_ready,
    input  wire [31:0] list_data,
    input  wire        list_last,

    input  wire        sys_clk,
    input  wire        sys_reset,
    output wire        payload_valid,
    input  wire        payload_ready,
    output wire [31:0] payload_data,
    output wire        payload_last,
    output reg  [15:0] sent_count,
    output reg  [15:0] dropped_count
);

    localparam [7:0]  MAX_WORDS  = 8'd140;
    localparam [3:0]  PAYLOADS   = 4'd4;
    localparam        DEPTH_LOG2 = 10;
    localparam [31:0] HEADER     = 32'h4E4D0101;

    localparam [1:0] RESYNC  = 2'd0;
    localparam [1:0] IDLE    = 2'd1;
    localparam [1:0] STORE   = 2'd2;
    localparam [1:0] DISCARD = 2'd3;

    function [3:0] to_gray(input [3:0] binary);
        to_gray = binary ^ {1'b0, binary[3:1]};
    endfunction

    function [3:0] to_binary(input [3:0] gray);
        to_binary = {gray[3], gray[3] ^ gray[2], gray[3] ^ gray[2] ^ gray[1],
                     gray[3] ^ gray[2] ^ gray[1] ^ gray[0]};
    endfunction

    // ========================================================================
    // Crossing resets
    // ========================================================================
    // Both sides of the FIFO and its counters are reset from either domain,
    // while the sys counters keep their own reset and survive a pix reset.
    wire crossing_reset = pix_reset | sys_reset;
    wire pix_side_reset;
    wire sys_side_reset;

    mtd_reset_sync pix_side_reset_sync (
        .clk         (pix_clk),
        .async_reset (crossing_reset),
        .reset       (pix_side_reset)
    );

    mtd_reset_sync sys_side_reset_sync (
        .clk         (sys_clk),
        .async_reset (crossing_reset),
        .reset       (sys_side_reset)
    );

    // ========================================================================
    // Pix side
    // ========================================================================
    // A payload is dropped whole when four accepted payloads have not yet
    // been read out. After a reset the first word is taken as a payload
    // start only if it carries the detection header, because the core may
    // be halfway through a payload. A payload longer than 140 words is cut
    // and its 140th word is stored as the last.
    //
    // Each word is first held in a register beside the FIFO, with its
    // header compare, so the write decision starts from flip-flops here and
    // not from the core's boundary register. The room and cut flags are
    // registered from the next values of their counts. Room sees the read
    // count one clock later than a direct compare would, which can only
    // drop a payload that arrives within that clock of a slot freeing.
    //
    // The whole and dropped payload counts run on through every reset, so
    // that a payload in transit to the system side is counted there. The
    // pixel side therefore takes the crossing reset in pix_reset_seen alone
    // and clears its payload logic and the write side of the FIFO
    // synchronously.
    reg  [1:0]  pix_state;
    reg  [7:0]  pix_words;
    reg         at_cut;
    reg  [3:0]  accepted;
    reg         room;
    reg         drop_event;
    reg  [3:0]  complete;
    reg  [3:0]  complete_gray;
    reg  [3:0]  dropped;
    reg  [3:0]  dropped_gray;
    reg  [2:0]  complete_delay;
    wire [3:0]  read_gray_pix;
    wire        fifo_full;

    reg         word_valid;
    reg  [31:0] word_data;
    reg         word_last;
    reg         word_header;

    wire [3:0]  held       = accepted - to_binary(read_gray_pix);
    wire        discarding = (pix_state == DISCARD) || (pix_state == RESYNC);
    wire        take       = word_valid && (discarding || !fifo_full);
    wire        starting   = (pix_state == IDLE)
                          || ((pix_state == RESYNC) && word_header);
    wire        opening    = take && starting && room;
    wire        store      = take && ((pix_state == STORE) || (starting && room));
    wire        cut        = (pix_state == STORE) && at_cut;
    wire        store_last = word_last || cut;
    reg         pix_open;
    reg         pix_reset_seen;

    assign list_ready = pix_open && (!word_valid || take);

    // reset sampling
    initial
        pix_reset_seen = 1'b1;

    always @(posedge pix_clk)
        pix_reset_seen <= pix_side_reset;

    // input word
    always @(posedge pix_clk)
        if (pix_reset_seen)
            word_valid <= 1'b0;
        else if (list_ready)
            word_valid <= list_valid;

    always @(posedge pix_clk)
        if (list_ready) begin
            word_data   <= list_data;
            word_last   <= list_last;
            word_header <= list_data == HEADER;
        end

    // payload state
    always @(posedge pix_clk)
        if (pix_reset_seen) begin
            pix_open   <= 1'b0;
            pix_state  <= RESYNC;
            pix_words  <= 8'd0;
            at_cut     <= 1'b0;
            accepted   <= 4'd0;
            room       <= 1'b0;
            drop_event <= 1'b0;
        end else begin
            pix_open   <= 1'b1;
            room       <= opening ? (held != PAYLOADS - 4'd1) : (held != PAYLOADS);
            drop_event <= 1'b0;

            if (take)
                case (pix_state)
                    RESYNC, IDLE: begin
                        if (starting && room) begin
                            accepted  <= accepted + 4'd1;
                            pix_words <= 8'd1;
                            at_cut    <= 1'b0;
                            pix_state <= word_last ? IDLE : STORE;
                        end else begin
                            drop_event <= 1'b1;
                            pix_state  <= word_last ? IDLE : DISCARD;
                        end
                    end

                    STORE: begin
                        pix_words <= pix_words + 8'd1;
                        at_cut    <= pix_words == MAX_WORDS - 8'd2;
                        if (word_last)
                            pix_state <= IDLE;
                        else if (cut)
                            pix_state <= DISCARD;
                    end

                    default:
                        if (word_last)
                            pix_state <= IDLE;
                endcase
        end

    // whole and dropped payload counts
    // An event is counted only when the clock after it is outside
    // pix_reset_seen as well. A word taken in the clock in which the reset
    // asserts can be torn, and pix_reset_seen may see the assertion one
    // clock late, so the event that such a word makes is never counted. The
    // whole count moves three clocks after the last word, so the system side
    // sees the FIFO pointer before the count.
    initial begin
        complete_delay = 3'd0;
        complete       = 4'd0;
        complete_gray  = 4'd0;
        dropped        = 4'd0;
        dropped_gray   = 4'd0;
    end

    always @(posedge pix_clk) begin
        complete_delay <= {complete_delay[1],
                           complete_delay[0] && !pix_reset_seen,
                           store && store_last && !pix_reset_seen};
        if (complete_delay[2]) begin
            complete      <= complete + 4'd1;
            complete_gray <= to_gray(complete + 4'd1);
        end

        if (drop_event && !pix_reset_seen) begin
            dropped      <= dropped + 4'd1;
            dropped_gray <= to_gray(dropped + 4'd1);
        end
    end

    // flush flag
    // The flag covers pix_reset_seen and the two clocks after it. The last
    // payload stored before the reset is counted by then, and the first
    // payload after it is counted three clocks later.
    reg  [1:0]  reset_trail;
    reg         pix_flush;

    initial begin
        reset_trail = 2'b11;
        pix_flush   = 1'b1;
    end

    always @(posedge pix_clk) begin
        reset_trail <= {reset_trail[0], pix_reset_seen};
        pix_flush   <= pix_reset_seen || (reset_trail != 2'b00);
    end

    // ========================================================================
    // Crossing
    // ========================================================================
    wire        fifo_empty;
    wire [32:0] fifo_data;
    reg         fifo_pop;
    reg         side_reset_seen;
    reg  [3:0]  read_count;
    reg  [3:0]  read_gray;
    wire [3:0]  complete_gray_sys;
    wire [3:0]  dropped_gray_sys;
    wire        flush_sys;

    /* verilator lint_off PINCONNECTEMPTY */
    mtd_async_fifo #(
        .WIDTH           (33),
        .DEPTH_LOG2      (DEPTH_LOG2),
        .OUTPUT_REGISTER (1),
        .WRITE_CLEAR     (1),
        .READ_CLEAR      (1)
    ) fifo (
        .write_clk    (pix_clk),
        .write_reset  (pix_reset_seen),
        .write_enable (store),
        .write_data   ({store_last, word_data}),
        .write_full   (fifo_full),
        .write_level  (),
        .read_clk     (sys_clk),
        .read_reset   (side_reset_seen),
        .read_enable  (fifo_pop),
        .read_data    (fifo_data),
        .read_empty   (fifo_empty),
        .read_level   ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // The synchronizers have no reset. The read count is read only outside
    // pix_reset_seen, which lasts until it holds the cleared count. The
    // whole and dropped counts are never cleared.
    mtd_sync #(.WIDTH(4)) sync_read_count (
        .clk   (pix_clk),
        .reset (1'b0),
        .in    (read_gray),
        .out   (read_gray_pix)
    );

    mtd_sync #(.WIDTH(4)) sync_complete_count (
        .clk   (sys_clk),
        .reset (1'b0),
        .in    (complete_gray),
        .out   (complete_gray_sys)
    );

    mtd_sync #(.WIDTH(4)) sync_dropped_count (
        .clk   (sys_clk),
        .reset (1'b0),
        .in    (dropped_gray),
        .out   (dropped_gray_sys)
    );

    mtd_sync #(.WIDTH(1)) sync_flush (
        .clk   (sys_clk),
        .reset (1'b0),
        .in    (pix_flush),
        .out   (flush_sys)
    );

    // ========================================================================
    // Sys side
    // ========================================================================
    // The transmitter, the detection gate and the counters run on through a
    // pix reset. The sys side therefore takes the crossing reset in one
    // sampling flip-flop and clears its registers synchronously, the FIFO's
    // read side included, so every output changes only at a clock edge.
    initial
        side_reset_seen = 1'b1;

    always @(posedge sys_clk)
        side_reset_seen <= sys_side_reset;

    // The flush lasts from the crossing reset until the pixel side's flush
    // flag has fallen. Every whole payload that the count gains in it was
    // stored before the reset and is dropped, and the first payload stored
    // after the reset reaches the count only after the flush.
    reg        flush_seen;
    wire       flushing = side_reset_seen || flush_seen;

    initial
        flush_seen = 1'b1;

    always @(posedge sys_clk)
        flush_seen <= flush_sys;

    // The FIFO output passes the output register of the block RAM and is
    // then queued. A word is popped only while a whole payload is in the
    // FIFO and the queue has room for it, which keeps valid high from the
    // first word of a payload to its last. No word is popped in the clock
    // after a pop, so the last mark of the popped word reaches the pop
    // decision through a register instead of running from the block RAM to
    // its address. The transmitter takes a word every other clock anyway.
    //
    // The pop request is a register, decided a clock ahead from the next
    // values of the whole flag and the queue count, so the block RAM read
    // address starts at flip-flops. The FIFO takes the request only when it
    // is not empty, and popped follows the take.
    wire [32:0] popped_word = fifo_data;
    reg         popped;
    reg  [1:0]  queue_count;
    reg  [1:0]  queue_write;
    reg  [1:0]  queue_read;
    reg  [3:0]  popped_count;

    // The last mark of a popped word is seen from its register one clock
    // after the pop, and the next pop request is decided with the count
    // that the mark moves on.
    wire       last_popped   = popped && popped_word[32];
    wire [3:0] popped_plus1  = popped_count + 4'd1;
    wire [3:0] count_plus1   = read_count + 4'd1;
    wire [3:0] complete_next = to_binary(complete_gray_sys);

    // A payload in the queue is not handed on in the clock in which the
    // reset is first seen, because its count has already been taken as
    // dropped.
    assign payload_valid = (queue_count != 2'd0) && !side_reset_seen;

    wire       handed      = payload_valid && payload_ready;
    wire       handed_last = handed && payload_last;
    wire [1:0] remaining   = queue_count - {1'b0, handed};
    wire       taken       = fifo_pop && !fifo_empty;

    // whole payload and queue count of the next clock
    wire       whole_next  = last_popped ? (complete_next != popped_plus1) : (complete_next != popped_count);
    wire [1:0] queue_next  = remaining + {1'b0, popped};

    // popped payload count and pop request
    // The popped count follows the whole count through the flush, so the
    // payloads dropped there are never popped.
    always @(posedge sys_clk)
        if (flushing) begin
            popped_count <= complete_next;
            fifo_pop     <= 1'b0;
        end else begin
            if (last_popped)
                popped_count <= popped_plus1;
            fifo_pop <= whole_next && !taken && (queue_next != 2'd3);
        end

    // output queue
    // The queue is distributed RAM of four words with separate pointers, so
    // a word is written once and never moved.
    (* ram_style = "distributed" *)
    reg  [32:0] queue [0:3];
    wire [32:0] queue_head = queue[queue_read];

    assign payload_data = queue_head[31:0];
    assign payload_last = queue_head[32];

    always @(posedge sys_clk)
        if (popped)
            queue[queue_write] <= popped_word;

    always @(posedge sys_clk)
        if (side_reset_seen) begin
            popped      <= 1'b0;
            queue_count <= 2'd0;
            queue_write <= 2'd0;
            queue_read  <= 2'd0;
            read_count  <= 4'd0;
            read_gray   <= 4'd0;
        end else begin
            popped <= taken;

            if (last_popped) begin
                read_count <= count_plus1;
                read_gray  <= to_gray(count_plus1);
            end

            if (handed)
                queue_read <= queue_read + 2'd1;
            if (popped)
                queue_write <= queue_write + 2'd1;
            queue_count <= queue_next;
        end

    // counters
    // A payload ends when it is handed on or dropped in a flush. The ended
    // count follows the whole count through the flush, and every payload
    // that the whole count gains over it there is counted as dropped.
    // Payloads dropped on the pixel side arrive as a gray count, which is
    // decoded and differenced in registers before it is added. Both sums
    // are taken a clock before they are added, so the count's adder takes
    // one operand of five bits.
    reg  [3:0] ended;
    reg  [3:0] dropped_now;
    reg  [3:0] dropped_seen;
    reg  [3:0] dropped_step;
    reg  [3:0] flush_drops;
    reg  [4:0] drops_added;

    initial begin
        ended        = 4'd0;
        dropped_now  = 4'd0;
        dropped_seen = 4'd0;
        dropped_step = 4'd0;
    end

    always @(posedge sys_clk) begin
        if (flushing)
            ended <= complete_next;
        else if (handed_last)
            ended <= ended + 4'd1;

        dropped_now  <= to_binary(dropped_gray_sys);
        dropped_seen <= dropped_now;
        dropped_step <= dropped_now - dropped_seen;
    end

    always @(posedge sys_clk or posedge sys_reset)
        if (sys_reset) begin
            sent_count    <= 16'd0;
            dropped_count <= 16'd0;
            flush_drops   <= 4'd0;
            drops_added   <= 5'd0;
        end else begin
            if (handed_last)
                sent_count <= sent_count + 16'd1;

            flush_drops   <= flushing ? complete_next - ended : 4'd0;
            drops_added   <= {1'b0, flush_drops} + {1'b0, dropped_step};
            dropped_count <= dropped_count + {11'd0, drops_added};
        end

endmodule

`default_nettype wire
