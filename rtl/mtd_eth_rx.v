// ---------------------------------------------------------------------------
// mtd_eth_rx.v   RGMII receive, ARP and register request handling
// ---------------------------------------------------------------------------
`default_nettype none

module mtd_eth_rx (
    input  wire        eth_rx_clk,
    input  wire        eth_rx_reset,
    input  wire        eth_rx_ctl,
    input  wire [3:0]  eth_rxd,

    input  wire        sys_clk,
    input  wire        sys_reset,
    input  wire [47:0] local_mac,
    input  wire [31:0] local_ip,
    input  wire [15:0] register_port,

    // register bus master
    output reg         bus_valid,
    input  wire        bus_ready,
    output reg         bus_write,
    output reg  [15:0] bus_address,
    output reg  [31:0] bus_write_data,
    input  wire        bus_done,
    input  wire [31:0] bus_read_data,
    input  wire [1:0]  bus_status,

    // register reply
    output wire        reply_valid,
    input  wire        reply_ready,
    output wire [31:0] reply_data,
    output wire        reply_last,
    output reg  [47:0] reply_mac,
    output reg  [31:0] reply_ip,
    output reg  [15:0] reply_port,

    // ARP reply
    output reg         arp_valid,
    input  wire        arp_ready,
    output reg  [47:0] arp_mac,
    output reg  [31:0] arp_ip,

    // counters
    output reg  [15:0] bad_request_count,
    output reg  [15:0] frame_error_count,
    output reg  [15:0] overrun_count
);

    localparam [31:0] CRC_RESIDUE    = 32'hDEBB20E3;
    localparam [11:0] MINIMUM_FRAME  = 12'd64;
    localparam [31:0] REQUEST_HEADER = 32'h4E4D1001;
    localparam [31:0] REPLY_HEADER   = 32'h4E4D1101;
    localparam [5:0]  BUFFER_WORDS   = 6'd34;

    // ========================================================================
    // Crossing resets
    // ========================================================================
    // The FIFO and the parser behind it are reset from either domain. The
    // executor and the counters keep the plain system reset, so a reset of
    // eth_rx alone only drops the frame in flight.
    wire crossing_reset = eth_rx_reset | sys_reset;
    wire rx_reset;
    wire parse_reset;

    mtd_reset_sync rx_reset_sync (
        .clk         (eth_rx_clk),
        .async_reset (crossing_reset),
        .reset       (rx_reset)
    );

    mtd_reset_sync parse_reset_sync (
        .clk         (sys_clk),
        .async_reset (crossing_reset),
        .reset       (parse_reset)
    );

    // sampling registers
    // The cut count and the executor, the reply buffer and the counters run
    // on through a receive reset, which asserts between clock edges. Each
    // side therefore takes the reset's assertion through one register of
    // its clock and clears its logic and its side of the FIFO synchronously
    // from it, so that every decision on the reset changes at a clock edge.
    reg rx_reset_seen;
    reg parse_clear;

    initial begin
        rx_reset_seen = 1'b1;
        parse_clear   = 1'b1;
    end

    always @(posedge eth_rx_clk)
        rx_reset_seen <= rx_reset;

    always @(posedge sys_clk)
        parse_clear <= parse_reset;

    // The drop count keeps the system reset alone
    wire drop_reset;

    mtd_reset_sync drop_reset_sync (
        .clk         (eth_rx_clk),
        .async_reset (sys_reset),
        .reset       (drop_reset)
    );

    // ========================================================================
    // RGMII input
    // ========================================================================
    wire [4:0] rise;
    wire [4:0] fall;
    reg  [7:0] rx_byte;
    reg        rx_dv;
    reg        rx_er;

    mtd_eth_ddr_in ddr_in (
        .clk        (eth_rx_clk),
        .eth_rx_ctl (eth_rx_ctl),
        .eth_rxd    (eth_rxd),
        .rise       (rise),
        .fall       (fall)
    );

    // byte, RX_DV and RX_ER
    // RX_DV follows the pins through a reset, so a frame that overlaps the
    // reset is still seen after it and discarded whole. The byte and RX_ER
    // are read only together with RX_DV and need no reset, so the first
    // byte after a clear is the byte at the pins.
    always @(posedge eth_rx_clk) begin
        rx_byte <= {fall[3:0], rise[3:0]};
        rx_er   <= rise[4] ^ fall[4];
    end

    always @(posedge eth_rx_clk or posedge drop_reset)
        if (drop_reset)
            rx_dv <= 1'b0;
        else
            rx_dv <= rise[4];

    // ========================================================================
    // Frame delimiting and CRC check (eth_rx_clk)
    // ========================================================================
    // Each byte enters the FIFO one clock late, so the last byte carries the
    // end mark and the verdict on the whole frame. A byte that finds the
    // FIFO full spoils the frame. If the end entry itself is lost, the
    // parser drops the frame at the next start mark.
    localparam [1:0] RX_IDLE     = 2'd0;
    localparam [1:0] RX_PREAMBLE = 2'd1;
    localparam [1:0] RX_FRAME    = 2'd2;
    localparam [1:0] RX_DISCARD  = 2'd3;

    reg  [1:0]  rx_state;
    reg  [31:0] rx_crc;
    reg  [11:0] rx_length;
    reg  [7:0]  pending_byte;
    reg         pending;
    reg         pending_first;
    reg         frame_spoilt;
    reg         frame_lost;
    wire [31:0] rx_crc_next;
    wire        fifo_full;

    mtd_eth_crc rx_crc_step (
        .crc  (rx_crc),
        .data (rx_byte),
        .next (rx_crc_next)
    );

    // FIFO entry: first, last, good, lost, byte
    // The end entry of a frame that lost an entry to a full FIFO carries
    // the lost mark, so the frame counts as an overrun and not an error.
    wire        frame_byte  = (rx_state == RX_FRAME) && rx_dv;
    wire        frame_end   = (rx_state == RX_FRAME) && !rx_dv;
    wire        entry_write = pending && (frame_byte || frame_end) && !rx_reset_seen;
    wire        lost_entry  = entry_write && fifo_full;
    wire        end_stored  = entry_write && frame_end && !fifo_full;
    wire        frame_good  = (rx_crc == CRC_RESIDUE) && (rx_length >= MINIMUM_FRAME)
                           && !frame_spoilt;
    wire [11:0] entry       = {pending_first, frame_end, frame_end && frame_good, frame_end && frame_lost,
                               pending_byte};

    // The clear steps the state as the discard state does, so a frame that
    // starts in the first clock after the clear is received whole.
    always @(posedge eth_rx_clk)
        if (rx_reset_seen) begin
            rx_state      <= rx_dv ? RX_DISCARD : RX_IDLE;
            rx_crc        <= 32'hFFFFFFFF;
            rx_length     <= 12'd0;
            pending_byte  <= 8'd0;
            pending       <= 1'b0;
            pending_first <= 1'b0;
            frame_spoilt  <= 1'b0;
            frame_lost    <= 1'b0;
        end else
            case (rx_state)
                RX_IDLE, RX_PREAMBLE: begin
                    rx_crc       <= 32'hFFFFFFFF;
                    rx_length    <= 12'd0;
                    pending      <= 1'b0;
                    frame_spoilt <= 1'b0;
                    frame_lost   <= 1'b0;
                    if (!rx_dv)
                        rx_state <= RX_IDLE;
                    else if (rx_byte == 8'hD5)
                        rx_state <= RX_FRAME;
                    else if (rx_byte == 8'h55)
                        rx_state <= RX_PREAMBLE;
                    else
                        rx_state <= RX_DISCARD;
                end

                RX_FRAME: begin
                    if (lost_entry || (rx_dv && rx_er))
                        frame_spoilt <= 1'b1;
                    if (lost_entry)
                        frame_lost <= 1'b1;
                    if (entry_write)
                        pending_first <= 1'b0;
                    if (rx_dv) begin
                        rx_crc       <= rx_crc_next;
                        pending_byte <= rx_byte;
                        if (!pending)
                            pending_first <= 1'b1;
                        pending      <= 1'b1;
                        if (rx_length != 12'hFFF)
                            rx_length <= rx_length + 12'd1;
                    end else begin
                        pending  <= 1'b0;
                        rx_state <= RX_IDLE;
                    end
                end

                default:
                    if (!rx_dv)
                        rx_state <= RX_IDLE;
            endcase

    // Frames cut by a reset
    // A frame whose RX_DV is seen in any clock of a reset of the receive
    // FIFO, or in the two clocks before it while its end is not yet
    // written, is dropped and counted once. These registers are reset by
    // the system reset alone, so they follow RX_DV through the reset. The
    // end writes are registered beside rx_reset_seen, and the RX_DV window
    // is delayed with them. A frame whose end entry is written at the edge
    // at which the reset is seen is counted by its end and not cut as well.
    reg  end_stored_seen;
    reg  dv_before;
    reg  dv_before_2;
    reg  dropping;
    wire dv_seen   = dv_before_2 || dv_before || rx_dv;
    wire frame_cut = rx_reset_seen && dv_seen && !dropping && !end_stored_seen;
    wire frame_cut_sys;

    initial
        end_stored_seen = 1'b0;

    always @(posedge eth_rx_clk)
        end_stored_seen <= end_stored;

    always @(posedge eth_rx_clk or posedge drop_reset)
        if (drop_reset) begin
            dv_before   <= 1'b0;
            dv_before_2 <= 1'b0;
            dropping    <= 1'b0;
        end else begin
            dv_before   <= rx_dv;
            dv_before_2 <= dv_before;
            if (frame_cut)
                dropping <= 1'b1;
            else if (!dv_seen)
                dropping <= 1'b0;
        end

    mtd_pulse_cross drop_cross (
        .src_clk   (eth_rx_clk),
        .src_reset (drop_reset),
        .src_pulse (frame_cut),
        .dst_clk   (sys_clk),
        .dst_reset (sys_reset),
        .dst_pulse (frame_cut_sys)
    );

    // Frame ends taken by the FIFO
    // A frame whose end entry is in the FIFO when a reset clears it is
    // counted by the parser side, which compares this count with the ends
    // whose verdict it has reached. The count crosses in gray code and keeps
    // the system reset alone, so a receive reset never steps it back.
    reg  [3:0] ends_written;
    reg  [3:0] ends_gray;
    wire [3:0] ends_next  = ends_written + 4'd1;
    wire [3:0] ends_gray_sys;

    always @(posedge eth_rx_clk or posedge drop_reset)
        if (drop_reset) begin
            ends_written <= 4'd0;
            ends_gray    <= 4'd0;
        end else if (end_stored_seen) begin
            ends_written <= ends_next;
            ends_gray    <= ends_next ^ {1'b0, ends_next[3:1]};
        end

    mtd_sync #(.WIDTH(4)) sync_frame_ends (
        .clk   (sys_clk),
        .reset (sys_reset),
        .in    (ends_gray),
        .out   (ends_gray_sys)
    );

    // ========================================================================
    // Crossing
    // ========================================================================
    // The parser takes a byte every clock but one a frame, and every frame
    // brings at least 20 idle byte times, so 16 entries cover the pointer
    // latency and any drift between the two 125 MHz clocks.
    wire        fifo_empty;
    wire [11:0] fifo_entry;
    wire        pop;

    /* verilator lint_off PINCONNECTEMPTY */
    mtd_async_fifo #(
        .WIDTH       (12),
        .DEPTH_LOG2  (4),
        .WRITE_CLEAR (1),
        .READ_CLEAR  (1)
    ) fifo (
        .write_clk    (eth_rx_clk),
        .write_reset  (rx_reset_seen),
        .write_enable (entry_write),
        .write_data   (entry),
        .write_full   (fifo_full),
        .write_level  (),
        .read_clk     (sys_clk),
        .read_reset   (parse_clear),
        .read_enable  (pop),
        .read_data    (fifo_entry),
        .read_empty   (fifo_empty),
        .read_level   ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ========================================================================
    // Frame parser (sys_clk)
    // ========================================================================
    // The parser clears synchronously from parse_clear, so its verdicts
    // change only at clock edges. A frame that the parser closes in the
    // first clock of the clear is counted as dropped by the reset and is
    // neither executed nor counted as an error.

    // Each field is checked in the clock after its last byte has entered
    // the window, when byte_number names that byte and index is one past
    // it. Popping pauses for one clock after an end entry, so the verdict
    // and the executor state settle before the next frame starts.

    // popped entry
    // The entry is read only under entry_valid and needs no reset. The first
    // entry of a frame is flagged from the FIFO output as it is popped, so
    // the clear of the field checks starts at a register. The flag is kept
    // in two copies, one for the checks and one for the header sum.
    reg         entry_valid;
    reg  [11:0] entry_held;
    wire        frame_start;
    wire        sum_start;

    always @(posedge sys_clk)
        if (parse_clear)
            entry_valid <= 1'b0;
        else
            entry_valid <= pop;

    always @(posedge sys_clk)
        entry_held <= fifo_entry;

    mtd_copy start_checks (
        .clk   (sys_clk),
        .reset (1'b0),
        .d     (pop && fifo_entry[11] && !parse_clear),
        .q     (frame_start)
    );

    mtd_copy start_sum (
        .clk   (sys_clk),
        .reset (1'b0),
        .d     (pop && fifo_entry[11] && !parse_clear),
        .q     (sum_start)
    );

    wire        entry_first = entry_held[11];
    wire        entry_last  = entry_held[10];
    wire        entry_good  = entry_held[9];
    wire        entry_lost  = entry_held[8];
    wire [7:0]  entry_byte  = entry_held[7:0];

    reg         in_frame;
    reg         pause;
    reg  [10:0] index;
    reg  [10:0] byte_number;
    reg  [47:0] window;
    reg         shifted;
    reg         sum_word;
    reg         ended;
    reg         ended_good;
    reg         closed_bad;
    reg         closed_lost;
    reg         closed;
    reg         end_missing;
    reg         may_request;
    reg         may_arp;

    wire        executor_idle;
    reg         start_pending;

    // byte window
    assign pop = !fifo_empty && !pause;

    wire accepted = entry_valid && (entry_first || in_frame);

    always @(posedge sys_clk)
        if (parse_clear) begin
            in_frame    <= 1'b0;
            pause       <= 1'b0;
            index       <= 11'd0;
            byte_number <= 11'd0;
            shifted     <= 1'b0;
            sum_word    <= 1'b0;
            ended       <= 1'b0;
            ended_good  <= 1'b0;
            closed_bad  <= 1'b0;
            closed_lost <= 1'b0;
            closed      <= 1'b0;
            end_missing <= 1'b0;
            may_request <= 1'b0;
            may_arp     <= 1'b0;
        end else begin
            shifted    <= accepted;
            ended      <= accepted && entry_last;
            ended_good <= entry_good;
            pause      <= pop && fifo_entry[10];

            // drops by cause, also of a frame whose first or last entry the
            // full FIFO lost
            closed_bad  <= entry_valid && entry_last && !entry_good && !entry_lost;
            closed_lost <= entry_valid && entry_last && entry_lost;
            closed      <= entry_valid && entry_last;
            end_missing <= entry_valid && entry_first && in_frame;

            // IPv4 header words end at the odd bytes 15 to 33
            sum_word   <= accepted && !entry_first && index[0]
                       && (index >= 11'd15) && (index <= 11'd33);

            if (accepted) begin
                in_frame <= !entry_last;
                if (entry_first) begin
                    index       <= 11'd1;
                    byte_number <= 11'd0;
                    may_request <= executor_idle && !start_pending;
                    may_arp     <= !arp_valid;
                end else if (index != 11'h7FF) begin
                    index       <= index + 11'd1;
                    byte_number <= index;
                end
            end
        end

    // The window shifts with every popped entry, so its enable is a
    // register. Entries outside a frame never reach a checked field,
    // because every field lies within the frame's first bytes. For the same
    // reason the window needs no reset.
    always @(posedge sys_clk)
        if (entry_valid)
            window <= {window[39:0], entry_byte};

    // field checks
    reg         destination_ok;
    reg         type_ip;
    reg         type_arp;
    reg         ip_version_ok;
    reg  [15:0] ip_length;
    reg         ip_whole;
    reg         ip_udp;
    reg         ip_target_ok;
    reg  [19:0] ip_sum;
    reg  [16:0] ip_sum_folded;
    reg         ip_sum_ok;
    reg         port_ok;
    reg  [15:0] udp_length;
    reg         arp_format_ok;
    reg         arp_request;
    reg         arp_target_ok;
    reg         magic_ok;
    reg  [15:0] sequence_number;
    reg  [4:0]  operations;
    reg         operations_ok;
    reg         operation_bad;

    wire        check = shifted;

    // Payload word w ends at byte 45 + 4 w, where index[10:2] is 11 + w.
    // Operation words are the even words from 2 up to 2 operations.
    reg  [8:0]  op_bound;

    always @(posedge sys_clk)
        op_bound <= {3'd0, operations, 1'b0} + 9'd13;

    wire [8:0]  word_number = index[10:2];
    wire        next_byte   = accepted && !entry_first;

    // word positions
    // The last byte of a word and the word it ends are decoded in the clock
    // in which that byte is accepted. Index then names that byte, and its
    // bits 10 to 2 already hold the word number of the check clock, because
    // a word's last byte has bits 1 to 0 equal to 1. The operation bound is
    // valid from the third clock after the count word's check, which is the
    // earliest clock in which the last byte of the first operation word can
    // be accepted.
    reg         payload_end;
    reg         word_is_magic;
    reg         word_is_count;
    reg         word_is_operation;
    reg         word_in_buffer;

    always @(posedge sys_clk)
        if (parse_clear) begin
            payload_end       <= 1'b0;
            word_is_magic     <= 1'b0;
            word_is_count     <= 1'b0;
            word_is_operation <= 1'b0;
            word_in_buffer    <= 1'b0;
        end else begin
            payload_end       <= next_byte && (index >= 11'd45) && (index[1:0] == 2'b01);
            word_is_magic     <= word_number == 9'd11;
            word_is_count     <= word_number == 9'd12;
            word_is_operation <= word_number[0] && (word_number >= 9'd13) && (word_number < op_bound);
            word_in_buffer    <= word_number < 9'd11 + {3'd0, BUFFER_WORDS};
        end

    // payload words
    // The word decode is registered, and the word is checked and stored one
    // clock later, which is still ahead of the FCS.
    reg         word_magic;
    reg         word_count;
    reg         word_operation;
    reg         word_store;
    reg  [5:0]  word_address;
    reg  [31:0] word_value;

    always @(posedge sys_clk)
        if (parse_clear) begin
            word_magic     <= 1'b0;
            word_count     <= 1'b0;
            word_operation <= 1'b0;
            word_store     <= 1'b0;
        end else begin
            word_magic     <= payload_end && word_is_magic;
            word_count     <= payload_end && word_is_count;
            word_operation <= payload_end && word_is_operation;
            word_store     <= payload_end && may_request && word_in_buffer;
        end

    // The address and value are taken only under the flags above.
    always @(posedge sys_clk) begin
        word_address <= word_number[5:0] - 6'd11;
        word_value   <= window[31:0];
    end

    // field positions
    // The bytes at which a field is loaded are decoded from index in the
    // clock in which the byte is accepted, so each load is enabled by a
    // register of its own in the clock of the check.
    reg at_byte11;
    reg at_byte17;
    reg at_byte27;
    reg at_byte29;
    reg at_byte31;
    reg at_byte35;
    reg at_byte36;
    reg at_byte39;

    always @(posedge sys_clk)
        if (parse_clear) begin
            at_byte11 <= 1'b0;
            at_byte17 <= 1'b0;
            at_byte27 <= 1'b0;
            at_byte29 <= 1'b0;
            at_byte31 <= 1'b0;
            at_byte35 <= 1'b0;
            at_byte36 <= 1'b0;
            at_byte39 <= 1'b0;
        end else begin
            at_byte11 <= next_byte && index == 11'd11;
            at_byte17 <= next_byte && index == 11'd17;
            at_byte27 <= next_byte && index == 11'd27;
            at_byte29 <= next_byte && index == 11'd29;
            at_byte31 <= next_byte && index == 11'd31;
            at_byte35 <= next_byte && index == 11'd35;
            at_byte36 <= next_byte && index == 11'd36;
            at_byte39 <= next_byte && index == 11'd39;
        end

    // address copies
    // The receiver compares against its own copies of the addresses, so no
    // compare reaches back to the register file.
    reg  [47:0] local_mac_copy;
    reg  [31:0] local_ip_copy;
    reg  [15:0] register_port_copy;

    always @(posedge sys_clk) begin
        local_mac_copy     <= local_mac;
        local_ip_copy      <= local_ip;
        register_port_copy <= register_port;
    end

    // field compares
    // The window is compared with every field value in each clock, a byte
    // at a time, and a field check takes its result from these registers
    // one clock later, when the window may have moved on. The check of each
    // field is enabled by a register that names its byte, set in the same
    // clock as the compares. The last check falls at byte 42, long before
    // the end of the shortest good frame.
    wire [5:0]  mac_equal;
    wire [5:0]  broadcast_part;
    wire [3:0]  ip_equal;
    wire [1:0]  port_equal;
    wire [1:0]  ethertype_ip;
    wire [1:0]  ethertype_arp;
    wire        version_ihl;
    wire [3:0]  arp_types;
    wire [1:0]  arp_sizes;
    wire [1:0]  unfragmented;
    wire [1:0]  arp_opcode;
    wire        protocol_udp;
    integer     position;

    mtd_rx_window_compare compare (
        .clk            (sys_clk),
        .window         (window),
        .local_mac      (local_mac_copy),
        .local_ip       (local_ip_copy),
        .register_port  (register_port_copy),
        .mac_equal      (mac_equal),
        .broadcast_part (broadcast_part),
        .ip_equal       (ip_equal),
        .port_equal     (port_equal),
        .ethertype_ip   (ethertype_ip),
        .ethertype_arp  (ethertype_arp),
        .version_ihl    (version_ihl),
        .arp_types      (arp_types),
        .arp_sizes      (arp_sizes),
        .unfragmented   (unfragmented),
        .arp_opcode     (arp_opcode),
        .protocol_udp   (protocol_udp)
    );

    // check positions
    // Checks 0 to 9 fall at bytes 5 (destination), 13 (type), 14 (version),
    // 17 and 19 (ARP format), 21 (fragment, ARP opcode), 23 (protocol), 33
    // (IP target), 37 (port) and 41 (ARP target).
    localparam integer         CHECKS      = 10;
    localparam [CHECKS*11-1:0] CHECK_BYTES = {11'd41, 11'd37, 11'd33, 11'd23, 11'd21,
                                              11'd19, 11'd17, 11'd14, 11'd13, 11'd5};

    reg  [CHECKS-1:0] check_at;

    always @(posedge sys_clk)
        if (parse_clear)
            check_at <= {CHECKS{1'b0}};
        else
            for (position = 0; position < CHECKS; position = position + 1)
                check_at[position] <= check && byte_number == CHECK_BYTES[position*11 +: 11];

    // header and request checks
    always @(posedge sys_clk)
        if (parse_clear) begin
            destination_ok  <= 1'b0;
            type_ip         <= 1'b0;
            type_arp        <= 1'b0;
            ip_version_ok   <= 1'b0;
            ip_length       <= 16'd0;
            ip_whole        <= 1'b0;
            ip_udp          <= 1'b0;
            ip_target_ok    <= 1'b0;
            ip_sum_ok       <= 1'b0;
            port_ok         <= 1'b0;
            udp_length      <= 16'd0;
            arp_format_ok   <= 1'b0;
            arp_request     <= 1'b0;
            arp_target_ok   <= 1'b0;
            magic_ok        <= 1'b0;
            operations      <= 5'd0;
            operations_ok   <= 1'b0;
            operation_bad   <= 1'b0;
        end else if (frame_start) begin
            destination_ok <= 1'b0;
            type_ip        <= 1'b0;
            type_arp       <= 1'b0;
            ip_version_ok  <= 1'b0;
            ip_whole       <= 1'b0;
            ip_udp         <= 1'b0;
            ip_target_ok   <= 1'b0;
            ip_sum_ok      <= 1'b0;
            port_ok        <= 1'b0;
            arp_format_ok  <= 1'b0;
            arp_request    <= 1'b0;
            arp_target_ok  <= 1'b0;
            magic_ok       <= 1'b0;
            operations_ok  <= 1'b0;
            operation_bad  <= 1'b0;
        end else begin
            if (at_byte17) ip_length     <= window[15:0];
            if (at_byte36) ip_sum_ok     <= ((ip_sum_folded[15:0] + {15'd0, ip_sum_folded[16]}) == 16'hFFFF);
            if (at_byte39) udp_length    <= window[15:0];

            // Ethernet
            if (check_at[0])
                destination_ok <= (&mac_equal) || (&broadcast_part);
            if (check_at[1]) begin
                type_ip  <= &ethertype_ip;
                type_arp <= &ethertype_arp;
            end

            // IPv4 header, or the ARP fields at the same offsets
            if (check_at[2]) ip_version_ok <= version_ihl;
            if (check_at[3]) arp_format_ok <= &arp_types;
            if (check_at[4]) arp_format_ok <= arp_format_ok && (&arp_sizes);
            if (check_at[5]) begin
                ip_whole    <= &unfragmented;
                arp_request <= &arp_opcode;
            end
            if (check_at[6]) ip_udp        <= protocol_udp;
            if (check_at[7]) ip_target_ok  <= &ip_equal;
            if (check_at[8]) port_ok       <= &port_equal;
            if (check_at[9]) arp_target_ok <= &ip_equal;

            // request payload
            if (word_magic)
                magic_ok <= (word_value == REQUEST_HEADER);
            if (word_count) begin
                operations    <= word_value[4:0];
                operations_ok <= (word_value[7:0] >= 8'd1) && (word_value[7:0] <= 8'd16);
            end
            if (word_operation && (word_value[31:24] > 8'd1))
                operation_bad <= 1'b1;
        end

    // header sum
    // Each header word is added a clock after its check, from a register of
    // its own, so the adder is not fed by the window's spread nets. The last
    // word ends at byte 33 and is in the sum by the earliest clock in which
    // the fold at byte 35 reads it. A word in flight when the next frame
    // starts is dropped with its frame. The sum is cleared at every frame
    // start before it is read and needs no reset.
    reg  [15:0] sum_operand;
    reg         sum_add;

    always @(posedge sys_clk)
        if (parse_clear)
            sum_add <= 1'b0;
        else
            sum_add <= sum_word && !sum_start;

    always @(posedge sys_clk) begin
        sum_operand <= window[15:0];

        if (sum_start)
            ip_sum <= 20'd0;
        else if (sum_add)
            ip_sum <= ip_sum + {4'd0, sum_operand};

        if (at_byte35)
            ip_sum_folded <= {1'b0, ip_sum[15:0]} + {13'd0, ip_sum[19:16]};
    end

    // addresses of a possible reply, written only while they are free
    // They are read only after a frame has written them, under arp_valid or
    // reply_valid, so they need no reset.
    always @(posedge sys_clk) begin
        if (may_request) begin
            if (at_byte11)  reply_mac       <= window;
            if (at_byte29)  reply_ip        <= window[31:0];
            if (at_byte35)  reply_port      <= window[15:0];
            if (word_count) sequence_number <= word_value[31:16];
        end
        if (may_arp) begin
            if (at_byte27) arp_mac <= window;
            if (at_byte31) arp_ip  <= window[31:0];
        end
    end

    // ========================================================================
    // Verdict
    // ========================================================================
    // The length sums settle long before the frame ends and are registered
    // before their compares. The frame length is compared one clock early
    // against one byte less, because index then holds the count before the
    // last byte.
    reg  [16:0] udp_total;
    reg         lengths_match;
    reg  [16:0] needed_before_last;
    reg         long_enough;
    reg  [16:0] request_needed;
    reg         request_fits;

    // lengths
    always @(posedge sys_clk) begin
        udp_total          <= {1'b0, udp_length} + 17'd20;
        lengths_match      <= udp_total == {1'b0, ip_length};
        needed_before_last <= {1'b0, ip_length} + 17'd17;
        long_enough        <= ({6'd0, index} >= needed_before_last);
        request_needed     <= {9'd0, operations, 3'b000} + 17'd16;
        request_fits       <= {1'b0, udp_length} >= request_needed;
    end

    // frame kinds
    wire arp_frame = type_arp && destination_ok && arp_format_ok && arp_request
                  && arp_target_ok;

    // The header checks and the length match of a datagram are joined in
    // registers, once alone and once with the refusal of a request, which
    // the overrun count takes. The registers hold the checks of the frame
    // from the fifth clock after byte 39 is accepted, and a frame with a
    // good end has at least 64 bytes, so only the frame length is taken in
    // the clock of the verdict.
    reg udp_checked;
    reg udp_unwanted;

    always @(posedge sys_clk)
        if (parse_clear) begin
            udp_checked  <= 1'b0;
            udp_unwanted <= 1'b0;
        end else begin
            udp_checked  <= type_ip && destination_ok && ip_version_ok && ip_whole && ip_udp
                         && ip_target_ok && ip_sum_ok && port_ok && lengths_match;
            udp_unwanted <= type_ip && destination_ok && ip_version_ok && ip_whole && ip_udp
                         && ip_target_ok && ip_sum_ok && port_ok && lengths_match && !may_request;
        end

    wire udp_frame = udp_checked && long_enough;

    wire request_ok = magic_ok && operations_ok && !operation_bad && request_fits;

    // The start is registered. A frame that begins meanwhile sees it
    // through start_pending and is not taken as a request.
    wire start_request = ended && ended_good && udp_frame && may_request && request_ok && !parse_clear;

    // verdicts that the counters take
    wire counted_bad    = closed_bad && !parse_clear;
    wire counted_lost   = closed_lost && !parse_clear;
    wire counted_split  = end_missing && !parse_clear;
    wire counted_refuse = ended && ended_good && long_enough && udp_unwanted && !parse_clear;
    wire arp_request_in = ended && ended_good && arp_frame && may_arp && !parse_clear;
    wire request_bad    = ended && ended_good && udp_frame && may_request && !request_ok && !parse_clear;

    // Frames cleared from the FIFO by a reset
    // The parser closes a frame in the clock in which the counters and the
    // executor take its verdict. While the parser is cleared, every end that
    // the FIFO took and the parser did not close before the clear is a frame
    // dropped by the reset.
    reg  [3:0] ends_arrived;
    reg  [3:0] ends_closed;
    reg  [3:0] ends_dropped;
    integer    e;
    wire [3:0] ends_open = ends_arrived - ends_closed;

    always @(posedge sys_clk or posedge sys_reset)
        if (sys_reset) begin
            ends_arrived     <= 4'd0;
            ends_closed      <= 4'd0;
            ends_dropped     <= 4'd0;
        end else begin
            for (e = 0; e < 4; e = e + 1)
                ends_arrived[e] <= ^(ends_gray_sys >> e);
            ends_dropped     <= 4'd0;

            // An open count above 7 can only be a close seen before its end
            // count arrived, so the count is awaited instead of taken.
            if (parse_clear) begin
                if (!ends_open[3]) begin
                    ends_dropped <= ends_open;
                    ends_closed  <= ends_arrived;
                end
            end else if (closed) begin
                ends_closed <= ends_closed + 4'd1;
            end
        end

    // ARP request and counters
    // The counted events are registered first, so each counter adds a
    // registered step one clock after its event.
    reg  [4:0] overrun_step;
    reg        request_refused;
    reg  [4:0] start_operations;

    always @(posedge sys_clk or posedge sys_reset)
        if (sys_reset) begin
            start_pending     <= 1'b0;
            start_operations  <= 5'd0;
            arp_valid         <= 1'b0;
            overrun_step      <= 5'd0;
            request_refused   <= 1'b0;
            bad_request_count <= 16'd0;
            frame_error_count <= 16'd0;
            overrun_count     <= 16'd0;
        end else begin
            start_pending <= start_request;

            // The executor takes the count from here, because a receive
            // reset may clear the parser's copy in the clock after the start.
            if (start_request)
                start_operations <= operations;

            if (arp_valid && arp_ready)
                arp_valid <= 1'b0;

            if (counted_bad)
                frame_error_count <= frame_error_count + 16'd1;

            overrun_step  <= {4'd0, counted_lost} + {4'd0, counted_split} + {4'd0, frame_cut_sys}
                           + {4'd0, counted_refuse} + {1'b0, ends_dropped};
            overrun_count <= overrun_count + {11'd0, overrun_step};

            if (arp_request_in)
                arp_valid <= 1'b1;

            request_refused <= request_bad;
            if (request_refused)
                bad_request_count <= bad_request_count + 16'd1;
        end

    // ========================================================================
    // Request executor
    // ========================================================================
    // The request words are kept in a buffer that the reply overwrites in
    // place. The parser writes it only while the executor is idle, and the
    // executor starts after the FCS, so the two writers never meet. The
    // buffer is distributed RAM with a registered output. A request fills
    // at most 34 words, so three RAM banks of 16 words hold it.
    localparam [3:0] EXEC_IDLE       = 4'd0;
    localparam [3:0] EXEC_READ_OP    = 4'd1;
    localparam [3:0] EXEC_READ_DATA  = 4'd2;
    localparam [3:0] EXEC_LATCH_DATA = 4'd3;
    localparam [3:0] EXEC_REQUEST    = 4'd4;
    localparam [3:0] EXEC_WAIT       = 4'd5;
    localparam [3:0] EXEC_WRITE_OP   = 4'd6;
    localparam [3:0] EXEC_WRITE_DATA = 4'd7;
    localparam [3:0] EXEC_WRITE_HEAD = 4'd8;
    localparam [3:0] EXEC_WRITE_SEQ  = 4'd9;
    localparam [3:0] EXEC_REPLY      = 4'd10;

    reg  [3:0]  exec_state;
    reg  [4:0]  exec_count;
    reg  [3:0]  operation;
    reg  [7:0]  operation_code;
    reg  [7:0]  result_status;
    reg  [31:0] result_data;
    reg  [5:0]  op_address;
    reg  [5:0]  data_address;
    reg  [5:0]  reply_final;

    wire [31:0] buffer_read;
    reg  [5:0]  read_address;
    reg         write_enable;
    reg  [5:0]  write_address;
    reg  [31:0] write_data;
    reg  [2:0]  buffer_write_bank;
    reg  [3:0]  buffer_write_address;
    reg  [31:0] buffer_write_data;

    assign executor_idle = (exec_state == EXEC_IDLE);

    // buffer ports
    always @(*) begin
        write_enable  = word_store;
        write_address = word_address;
        write_data    = word_value;
        case (exec_state)
            EXEC_WRITE_OP: begin
                write_enable  = 1'b1;
                write_address = op_address;
                write_data    = {operation_code, result_status, bus_address};
            end
            EXEC_WRITE_DATA: begin
                write_enable  = 1'b1;
                write_address = data_address;
                write_data    = result_data;
            end
            EXEC_WRITE_HEAD: begin
                write_enable  = 1'b1;
                write_address = 6'd0;
                write_data    = REPLY_HEADER;
            end
            EXEC_WRITE_SEQ: begin
                write_enable  = 1'b1;
                write_address = 6'd1;
                write_data    = {sequence_number, 11'd0, exec_count};
            end
            default: ;
        endcase
    end

    // The write port is registered, so a word is written one clock after
    // its state. The executor reads a word no sooner than two clocks after
    // writing it, and the parser and the executor never write in the same
    // clock, so the late write is never missed by a read.
    always @(posedge sys_clk or posedge sys_reset)
        if (sys_reset)
            buffer_write_bank <= 3'b000;
        else
            buffer_write_bank <= {3{write_enable}} & {write_address[5:4] == 2'd2, write_address[5:4] == 2'd1,
                                                       write_address[5:4] == 2'd0};

    always @(posedge sys_clk) begin
        buffer_write_address <= write_address[3:0];
        buffer_write_data    <= write_data;
    end

    // banks
    // Each bank registers its own output word, and the bank that the read
    // named is chosen after the registers, so the read address reaches no
    // further than the RAM read.
    wire [95:0] bank_word;
    reg  [2:0]  read_bank;
    genvar      b;

    generate
        for (b = 0; b < 3; b = b + 1) begin : bank
            (* ram_style = "distributed" *)
            reg [31:0] words [0:15];
            reg [31:0] word;

            always @(posedge sys_clk)
                if (buffer_write_bank[b])
                    words[buffer_write_address] <= buffer_write_data;

            always @(posedge sys_clk)
                word <= words[read_address[3:0]];

            assign bank_word[b*32 +: 32] = word;
        end
    endgenerate

    always @(posedge sys_clk)
        read_bank <= {read_address[5:4] == 2'd2, read_address[5:4] == 2'd1, read_address[5:4] == 2'd0};

    assign buffer_read = (bank_word[31:0]  & {32{read_bank[0]}})
                       | (bank_word[63:32] & {32{read_bank[1]}})
                       | (bank_word[95:64] & {32{read_bank[2]}});

    // reply queue
    // Reply words are fetched ahead into a queue of three with one fetch in
    // flight, so the buffer address never waits on reply_ready. The queue
    // is distributed RAM of four words with separate pointers, and each word
    // carries its own last mark, so the mark leaves the queue with the word.
    (* ram_style = "distributed" *)
    reg  [32:0] queue [0:3];
    reg  [1:0]  queue_count;
    reg  [1:0]  queue_write;
    reg  [1:0]  queue_read;
    reg         fetched;
    reg         fetched_last;
    reg         fetch_open;

    wire        replying   = (exec_state == EXEC_REPLY);
    wire        fetch      = fetch_open && ({1'b0, queue_count} + {2'd0, fetched} <= 3'd2);
    wire        reply_take = reply_valid && reply_ready;
    wire [1:0]  remaining  = queue_count - {1'b0, reply_take};
    wire [32:0] queue_head = queue[queue_read];

    assign reply_valid = replying && (queue_count != 2'd0);
    assign reply_data  = queue_head[31:0];
    assign reply_last  = reply_valid && queue_head[32];

    always @(posedge sys_clk)
        if (fetched)
            queue[queue_write] <= {fetched_last, buffer_read};

    always @(posedge sys_clk or posedge sys_reset)
        if (sys_reset) begin
            queue_count  <= 2'd0;
            queue_write  <= 2'd0;
            queue_read   <= 2'd0;
            fetched      <= 1'b0;
            fetched_last <= 1'b0;
        end else begin
            fetched      <= fetch;
            fetched_last <= read_address == reply_final;
            queue_count  <= replying ? remaining + {1'b0, fetched} : 2'd0;
            queue_write  <= replying ? queue_write + {1'b0, fetched} : 2'd0;
            queue_read   <= replying ? queue_read + {1'b0, reply_take} : 2'd0;
        end

    // sequencer
    // Buffer addresses are kept in registers and set one clock ahead of
    // their use. A read that ends with an error status returns zero.
    always @(posedge sys_clk or posedge sys_reset)
        if (sys_reset) begin
            exec_state     <= EXEC_IDLE;
            exec_count     <= 5'd0;
            operation      <= 4'd0;
            operation_code <= 8'd0;
            result_status  <= 8'd0;
            result_data    <= 32'd0;
            op_address     <= 6'd2;
            data_address   <= 6'd3;
            reply_final    <= 6'd0;
            read_address   <= 6'd0;
            fetch_open     <= 1'b0;
            bus_valid      <= 1'b0;
            bus_write      <= 1'b0;
            bus_address    <= 16'd0;
            bus_write_data <= 32'd0;
        end else
            case (exec_state)
                EXEC_IDLE:
                    if (start_pending) begin
                        exec_count   <= start_operations;
                        operation    <= 4'd0;
                        op_address   <= 6'd2;
                        data_address <= 6'd3;
                        read_address <= 6'd2;
                        reply_final  <= {start_operations, 1'b0} + 6'd1;
                        exec_state   <= EXEC_READ_OP;
                    end

                EXEC_READ_OP: begin
                    read_address <= data_address;
                    exec_state   <= EXEC_READ_DATA;
                end

                EXEC_READ_DATA: begin
                    operation_code <= buffer_read[31:24];
                    bus_write      <= buffer_read[24];
                    bus_address    <= buffer_read[15:0];
                    exec_state     <= EXEC_LATCH_DATA;
                end

                EXEC_LATCH_DATA: begin
                    bus_write_data <= buffer_read;
                    bus_valid      <= 1'b1;
                    exec_state     <= EXEC_REQUEST;
                end

                EXEC_REQUEST:
                    if (bus_ready) begin
                        bus_valid <= 1'b0;
                        if (bus_done) begin
                            result_status <= {6'd0, bus_status};
                            result_data   <= bus_write ? bus_write_data
                                           : (bus_status == 2'd0) ? bus_read_data : 32'd0;
                            exec_state    <= EXEC_WRITE_OP;
                        end else
                            exec_state <= EXEC_WAIT;
                    end

                EXEC_WAIT:
                    if (bus_done) begin
                        result_status <= {6'd0, bus_status};
                        result_data   <= bus_write ? bus_write_data
                                       : (bus_status == 2'd0) ? bus_read_data : 32'd0;
                        exec_state    <= EXEC_WRITE_OP;
                    end

                EXEC_WRITE_OP:
                    exec_state <= EXEC_WRITE_DATA;

                EXEC_WRITE_DATA: begin
                    operation    <= operation + 4'd1;
                    op_address   <= op_address + 6'd2;
                    data_address <= data_address + 6'd2;
                    read_address <= op_address + 6'd2;
                    if ({1'b0, operation} + 5'd1 == exec_count)
                        exec_state <= EXEC_WRITE_HEAD;
                    else
                        exec_state <= EXEC_READ_OP;
                end

                EXEC_WRITE_HEAD:
                    exec_state <= EXEC_WRITE_SEQ;

                EXEC_WRITE_SEQ: begin
                    read_address <= 6'd0;
                    fetch_open   <= 1'b1;
                    exec_state   <= EXEC_REPLY;
                end

                EXEC_REPLY: begin
                    if (fetch) begin
                        read_address <= read_address + 6'd1;
                        if (read_address == reply_final)
                            fetch_open <= 1'b0;
                    end
                    if (reply_take && reply_last)
                        exec_state <= EXEC_IDLE;
                end

                default:
                    exec_state <= EXEC_IDLE;
            endcase

endmodule

// ===========================================================================
// Window compares
// ===========================================================================
// The compares are a hierarchy of their own, so that synthesis maps each at
// its least depth and does not trade that depth for area against the deeper
// paths of the receiver.

(* keep_hierarchy *)
module mtd_rx_window_compare (
    input  wire        clk,
    input  wire [47:0] window,
    input  wire [47:0] local_mac,
    input  wire [31:0] local_ip,
    input  wire [15:0] register_port,

    output reg  [5:0]  mac_equal,
    output reg  [5:0]  broadcast_part,
    output reg  [3:0]  ip_equal,
    output reg  [1:0]  port_equal,
    output reg  [1:0]  ethertype_ip,
    output reg  [1:0]  ethertype_arp,
    output reg         version_ihl,
    output reg  [3:0]  arp_types,
    output reg  [1:0]  arp_sizes,
    output reg  [1:0]  unfragmented,
    output reg  [1:0]  arp_opcode,
    output reg         protocol_udp
);
    localparam [15:0] ETHERTYPE_IP  = 16'h0800;
    localparam [15:0] ETHERTYPE_ARP = 16'h0806;
    localparam [31:0] ARP_TYPES     = 32'h00010800;
    localparam [15:0] ARP_SIZES     = 16'h0604;
    localparam [15:0] ARP_REQUEST   = 16'h0001;

    integer f;

    always @(posedge clk) begin
        for (f = 0; f < 6; f = f + 1) begin
            mac_equal[f]      <= window[f*8 +: 8] == local_mac[f*8 +: 8];
            broadcast_part[f] <= window[f*8 +: 8] == 8'hFF;
        end
        for (f = 0; f < 4; f = f + 1) begin
            ip_equal[f]  <= window[f*8 +: 8] == local_ip[f*8 +: 8];
            arp_types[f] <= window[f*8 +: 8] == ARP_TYPES[f*8 +: 8];
        end
        for (f = 0; f < 2; f = f + 1) begin
            port_equal[f]    <= window[f*8 +: 8] == register_port[f*8 +: 8];
            ethertype_ip[f]  <= window[f*8 +: 8] == ETHERTYPE_IP[f*8 +: 8];
            ethertype_arp[f] <= window[f*8 +: 8] == ETHERTYPE_ARP[f*8 +: 8];
            arp_sizes[f]     <= window[f*8 +: 8] == ARP_SIZES[f*8 +: 8];
            arp_opcode[f]    <= window[f*8 +: 8] == ARP_REQUEST[f*8 +: 8];
        end
        unfragmented[1] <= window[13:8] == 6'd0;
        unfragmented[0] <= window[7:0]  == 8'd0;
        version_ihl     <= window[7:0]  == 8'h45;
        protocol_udp    <= window[7:0]  == 8'h11;
    end
endmodule

`default_nettype wire
