// ---------------------------------------------------------------------------
// mtd_eth_tx.v   datagram arbiter, UDP/IP framing and RGMII transmit
// ---------------------------------------------------------------------------
`default_nettype none

module mtd_eth_tx (
    input  wire        clk,
    input  wire        reset,

    // addresses
    input  wire [47:0] local_mac,
    input  wire [31:0] local_ip,
    input  wire [47:0] host_mac,
    input  wire [31:0] host_ip,
    input  wire [15:0] host_port,
    input  wire [15:0] register_port,

    // register replies
    input  wire        reply_valid,
    output wire        reply_ready,
    input  wire [31:0] reply_data,
    input  wire        reply_last,
    input  wire [47:0] reply_mac,
    input  wire [31:0] reply_ip,
    input  wire [15:0] reply_port,

    // ARP replies
    input  wire        arp_valid,
    output wire        arp_ready,
    input  wire [47:0] arp_mac,
    input  wire [31:0] arp_ip,

    // status datagrams
    input  wire        status_valid,
    output wire        status_ready,
    input  wire [31:0] status_data,
    input  wire        status_last,

    // detection datagrams
    input  wire [1:0]  list_valid,
    output wire [1:0]  list_ready,
    input  wire [63:0] list_data,
    input  wire [1:0]  list_last,

    // RGMII
    output wire        eth_txc,
    output wire        eth_tx_ctl,
    output wire [3:0]  eth_txd
);

    localparam [7:0] MAX_WORDS    = 8'd140;
    localparam [5:0] HEADER_LAST  = 6'd41;
    localparam [5:0] MINIMUM_LAST = 6'd59;
    localparam [5:0] GAP_LAST     = 6'd10;

    localparam [2:0] SOURCE_ARP    = 3'd0;
    localparam [2:0] SOURCE_REPLY  = 3'd1;
    localparam [2:0] SOURCE_STATUS = 3'd2;
    localparam [2:0] SOURCE_LIST0  = 3'd3;
    localparam [2:0] SOURCE_LIST1  = 3'd4;

    localparam [3:0] IDLE     = 4'd0;
    localparam [3:0] LOAD     = 4'd1;
    localparam [3:0] LENGTH   = 4'd2;
    localparam [3:0] CHECKSUM = 4'd3;
    localparam [3:0] PREAMBLE = 4'd4;
    localparam [3:0] HEADER   = 4'd5;
    localparam [3:0] PAYLOAD  = 4'd6;
    localparam [3:0] PAD      = 4'd7;
    localparam [3:0] FCS      = 4'd8;
    localparam [3:0] GAP      = 4'd9;
    localparam [3:0] START    = 4'd10;

    localparam [1:0] KIND_IDLE     = 2'd0;
    localparam [1:0] KIND_PREAMBLE = 2'd1;
    localparam [1:0] KIND_DATA     = 2'd2;
    localparam [1:0] KIND_FCS      = 2'd3;

    reg  [3:0]   state;
    reg          list_turn;
    reg  [335:0] header;
    reg  [15:0]  identification;
    reg  [7:0]   word_count;
    reg  [7:0]   word_last;
    reg  [5:0]   count;
    reg  [1:0]   lane;
    reg  [7:0]   word_index;
    reg  [7:0]   read_index;
    reg  [31:0]  payload_word;

    // ========================================================================
    // Source selection
    // ========================================================================
    // A source keeps valid high from the first word of a payload to the
    // last. Valid dropping earlier aborts the payload, which clears a
    // source that was reset halfway.
    //
    // The next datagram is chosen every clock into a register, and IDLE
    // starts the one chosen a clock earlier. Sources that become ready in
    // that clock wait for the next choice. A chosen source that has since
    // dropped valid is aborted in LOAD, and a chosen ARP reply
    // starts only while arp_valid is still high.
    wire pick_list0 = list_valid[0] && (!list_turn || !list_valid[1]);
    wire pick_list1 = list_valid[1] && ( list_turn || !list_valid[0]);
    wire pick_any   = arp_valid || reply_valid || status_valid || pick_list0 || pick_list1;

    // An ARP reply has the first choice, so next_arp is arp_valid of the
    // clock before. idle is state equal to IDLE, held in a register.
    reg       next_valid;
    reg [2:0] next_source;
    reg       next_arp;
    reg       idle;

    always @(posedge clk or posedge reset)
        if (reset) begin
            next_valid  <= 1'b0;
            next_source <= SOURCE_ARP;
            next_arp    <= 1'b0;
        end else begin
            next_valid  <= pick_any;
            next_source <= arp_valid    ? SOURCE_ARP
                         : reply_valid  ? SOURCE_REPLY
                         : status_valid ? SOURCE_STATUS
                         : pick_list0   ? SOURCE_LIST0
                         :                SOURCE_LIST1;
            next_arp    <= arp_valid;
        end

    wire loading = (state == LOAD);

    // ready
    // Every ready is a register. An ARP reply is taken in the clock in which
    // its header is loaded. A payload is taken a word every other clock: the
    // clock after each ready samples the source into registers, and the
    // next ready follows unless that word was the last.
    reg       arp_take;
    reg [3:0] ready;

    assign arp_ready     = arp_take;
    assign reply_ready   = ready[0];
    assign status_ready  = ready[1];
    assign list_ready[0] = ready[2];
    assign list_ready[1] = ready[3];

    // source in load
    // The chosen source is held one-hot in three kept copies, loaded when
    // its datagram starts: one for valid, last and the readies and one for
    // each half of the word. Each select bit then drives at most 16
    // multiplexers, and each multiplexer is an AND-OR of two LUT levels.
    // An ARP reply has no payload and selects nothing.
    wire       load_next;
    wire [3:0] next_hot = {next_source == SOURCE_LIST1, next_source == SOURCE_LIST0,
                           next_source == SOURCE_STATUS, next_source == SOURCE_REPLY};
    wire [3:0] source_ready;
    wire [3:0] select_low;
    wire [3:0] select_high;

    mtd_copy #(.WIDTH(4)) select_control (
        .clk   (clk),
        .reset (reset),
        .d     (load_next ? next_hot : source_ready),
        .q     (source_ready)
    );

    mtd_copy #(.WIDTH(4)) select_word_low (
        .clk   (clk),
        .reset (reset),
        .d     (load_next ? next_hot : select_low),
        .q     (select_low)
    );

    mtd_copy #(.WIDTH(4)) select_word_high (
        .clk   (clk),
        .reset (reset),
        .d     (load_next ? next_hot : select_high),
        .q     (select_high)
    );

    wire source_valid = (source_ready[0] && reply_valid)   || (source_ready[1] && status_valid)
                     || (source_ready[2] && list_valid[0]) || (source_ready[3] && list_valid[1]);

    wire source_last  = (source_ready[0] && reply_last)    || (source_ready[1] && status_last)
                     || (source_ready[2] && list_last[0])  || (source_ready[3] && list_last[1]);

    wire [31:0] source_data = {({16{select_high[0]}} & reply_data[31:16])
                             | ({16{select_high[1]}} & status_data[31:16])
                             | ({16{select_high[2]}} & list_data[31:16])
                             | ({16{select_high[3]}} & list_data[63:48]),
                               ({16{select_low[0]}}  & reply_data[15:0])
                             | ({16{select_low[1]}}  & status_data[15:0])
                             | ({16{select_low[2]}}  & list_data[15:0])
                             | ({16{select_low[3]}}  & list_data[47:32])};

    // sampled word
    reg        sampled;
    reg        sampled_valid;
    reg        sampled_last;
    reg [31:0] sampled_data;

    always @(posedge clk or posedge reset)
        if (reset) begin
            sampled       <= 1'b0;
            sampled_valid <= 1'b0;
            sampled_last  <= 1'b0;
        end else begin
            sampled       <= ready != 4'd0;
            sampled_valid <= source_valid;
            sampled_last  <= source_last;
        end

    always @(posedge clk)
        sampled_data <= source_data;

    // ========================================================================
    // Address copies
    // ========================================================================
    // The transmitter builds its headers from its own copies of the address
    // registers, so no header bit reaches back to the register file.
    reg  [47:0] local_mac_copy;
    reg  [31:0] local_ip_copy;
    reg  [47:0] host_mac_copy;
    reg  [31:0] host_ip_copy;
    reg  [15:0] host_port_copy;
    reg  [15:0] register_port_copy;

    always @(posedge clk) begin
        local_mac_copy     <= local_mac;
        local_ip_copy      <= local_ip;
        host_mac_copy      <= host_mac;
        host_ip_copy       <= host_ip;
        host_port_copy     <= host_port;
        register_port_copy <= register_port;
    end

    // ========================================================================
    // Header templates
    // ========================================================================
    // Byte 0 of the frame sits in bits 335:328. Lengths, identification and
    // checksum are filled in once the payload length is known.

    // destination
    // The destination is taken in every clock from the choice of the clock
    // before, and the header load in START reads the one taken in the last
    // clock of IDLE, so the load selects only between the two templates and
    // the destination needs no enable. The choice of a reply is held in two
    // kept copies, one for each half of the destination.
    reg  [47:0] target_mac;
    reg  [31:0] target_ip;
    reg  [15:0] target_port;
    wire [1:0]  next_reply;

    mtd_copy next_reply_mac (
        .clk   (clk),
        .reset (reset),
        .d     (reply_valid && !arp_valid),
        .q     (next_reply[1])
    );

    mtd_copy next_reply_address (
        .clk   (clk),
        .reset (reset),
        .d     (reply_valid && !arp_valid),
        .q     (next_reply[0])
    );

    always @(posedge clk) begin
        target_mac  <= next_reply[1] ? reply_mac  : host_mac_copy;
        target_ip   <= next_reply[0] ? reply_ip   : host_ip_copy;
        target_port <= next_reply[0] ? reply_port : host_port_copy;
    end

    wire [335:0] udp_header = {
        target_mac, local_mac_copy, 16'h0800,
        8'h45, 8'h00, 16'h0000, 16'h0000, 16'h4000, 8'h40, 8'h11, 16'h0000,
        local_ip_copy, target_ip,
        register_port_copy, target_port, 16'h0000, 16'h0000
    };

    wire [335:0] arp_header = {
        arp_mac, local_mac_copy, 16'h0806,
        16'h0001, 16'h0800, 8'h06, 8'h04, 16'h0002,
        local_mac_copy, local_ip_copy, arp_mac, arp_ip
    };

    // lengths
    wire [9:0]  payload_bytes = {word_count, 2'b00};
    wire [15:0] ip_length     = {6'd0, payload_bytes} + 16'd28;
    wire [15:0] udp_length    = {6'd0, payload_bytes} + 16'd8;

    // ========================================================================
    // IPv4 header checksum
    // ========================================================================
    // The constant words 0x4500, 0x4000 and 0x4011 add up to 0xC511. The
    // folded sum is also kept plus one, so the end-around carry only
    // chooses between two registers.
    reg [16:0] sum_length;
    reg [16:0] sum_source;
    reg [16:0] sum_target;
    reg [17:0] sum_left;
    reg [17:0] sum_right;
    reg [18:0] sum_total;
    reg [16:0] sum_folded;
    reg [15:0] sum_folded_plus;

    always @(posedge clk) begin
        sum_length      <= {1'b0, header[207:192]} + {1'b0, header[191:176]};
        sum_source      <= {1'b0, header[127:112]} + {1'b0, header[111:96]};
        sum_target      <= {1'b0, header[95:80]}   + {1'b0, header[79:64]};
        sum_left        <= {1'b0, sum_length} + {1'b0, sum_source};
        sum_right       <= {1'b0, sum_target} + 18'h0C511;
        sum_total       <= {1'b0, sum_left} + {1'b0, sum_right};
        sum_folded      <= {1'b0, sum_total[15:0]} + {14'd0, sum_total[18:16]};
        sum_folded_plus <= sum_total[15:0] + {13'd0, sum_total[18:16]} + 16'd1;
    end

    wire [15:0] checksum = ~(sum_folded[16] ? sum_folded_plus : sum_folded[15:0]);

    // ========================================================================
    // Payload buffer
    // ========================================================================
    // Words beyond the 140th are taken and dropped, so an overlong payload
    // is cut instead of stalling its source. A read and a write of the same
    // word meet only at word 0 while a payload loads, and that word is read
    // again before it is sent.
    wire [31:0] buffer_held;

    wire take  = loading && sampled && sampled_valid;
    wire store = take && word_count != MAX_WORDS;

    // The block RAM output goes through its output register, because its
    // clock-to-output time leaves no room for routing at 166 MHz.
`ifdef SYNTHESIS
    mtd_block_ram_outreg #(.WIDTH(32)) buffer (
        .write_clk     (clk),
        .write_enable  (store),
        .write_address ({2'b00, word_count}),
        .write_data    (sampled_data),
        .read_clk      (clk),
        .read_address  ({2'b00, read_index}),
        .read_data     (buffer_held)
    );
`else
    (* no_rw_check *)
    reg  [31:0] buffer [0:255];
    reg  [31:0] buffer_word;
    reg  [31:0] buffer_output;

    always @(posedge clk)
        if (store)
            buffer[word_count] <= sampled_data;

    always @(posedge clk) begin
        buffer_word   <= buffer[read_index];
        buffer_output <= buffer_word;
    end

    assign buffer_held = buffer_output;
`endif

    // ========================================================================
    // Frame sequencer
    // ========================================================================
    // The header register takes its load, shift and field writes from flags
    // that are set one clock ahead. Each sixth of the register takes them
    // from a copy of its own in a kept module, loaded from the flags' next
    // values, because one set of flags spread its enables and set/reset
    // nets over 30 columns and set the worst system path of three routed
    // runs. The load flag comes in two kinds, ARP and UDP, so the template
    // choice is a flag of the same copy and not one register driving all
    // 336 bits.
    reg  [7:0] a_byte;
    reg  [1:0] a_kind;
    reg  [1:0] a_fcs_index;
    reg        start_arp;
    reg        last_word;
    reg        short_frame;
    wire       header_shift;
    reg        header_end;

    assign     load_next     = idle && next_valid && (!next_arp || arp_valid);
    wire       lengths_next  = (state == LOAD) && sampled && sampled_valid && sampled_last;
    wire       checksum_next = (state == CHECKSUM) && (count == 6'd3);
    wire       shift_next    = (state == PREAMBLE && count == 6'd7) ? 1'b1 :
                               (state == HEADER && header_end)     ? 1'b0 : header_shift;

    wire [335:0] header_fields = {128'd0, ip_length, identification, 32'd0, checksum, 96'd0, udp_length, 16'd0};
    wire [335:0] header_next   = {header[327:0], 8'h00};
    wire [5:0]   section_arp;
    wire [5:0]   section_udp;
    wire [5:0]   section_shift;
    wire [5:0]   section_lengths;
    wire [5:0]   section_checksum;

    assign header_shift = section_shift[0];

    genvar q;
    generate
        for (q = 0; q < 6; q = q + 1) begin : section
            mtd_copy #(.WIDTH(5)) flags (
                .clk   (clk),
                .reset (reset),
                .d     ({load_next && next_arp, load_next && !next_arp, shift_next, lengths_next,
                         checksum_next}),
                .q     ({section_arp[q], section_udp[q], section_shift[q], section_lengths[q],
                         section_checksum[q]})
            );
        end
    endgenerate

    integer b;

    always @(posedge clk)
        for (b = 0; b < 336; b = b + 1)
            if (section_arp[b / 56])
                header[b] <= arp_header[b];
            else if (section_udp[b / 56])
                header[b] <= udp_header[b];
            else if (section_shift[b / 56])
                header[b] <= header_next[b];
            else if (((b >= 176 && b < 208) || (b >= 16 && b < 32)) && section_lengths[b / 56])
                header[b] <= header_fields[b];
            else if (b >= 128 && b < 144 && section_checksum[b / 56])
                header[b] <= header_fields[b];

    // The last word and the minimum length are compared a clock ahead of the
    // fourth byte of each word, while word_index holds and count rises by one.
    always @(posedge clk) begin
        last_word   <= (word_index == word_last);
        short_frame <= (count < MINIMUM_LAST - 6'd1);
    end

    // The fourth byte of each payload word and the last header byte are
    // flagged a clock ahead, so the word loads and the index steps are
    // enabled from registers.
    reg word_end;

    always @(posedge clk or posedge reset)
        if (reset) begin
            word_end   <= 1'b0;
            header_end <= 1'b0;
        end else begin
            word_end   <= (state == PAYLOAD) && (lane == 2'd2);
            header_end <= (state == HEADER) && (count == HEADER_LAST - 6'd1);
        end

    always @(posedge clk or posedge reset)
        if (reset) begin
            state           <= IDLE;
            idle            <= 1'b1;
            list_turn       <= 1'b0;
            start_arp       <= 1'b0;
            arp_take        <= 1'b0;
            ready           <= 4'd0;
            identification  <= 16'd0;
            word_count      <= 8'd0;
            count           <= 6'd0;
            lane            <= 2'd0;
            a_byte          <= 8'd0;
            a_kind          <= KIND_IDLE;
        end else begin
            a_kind          <= KIND_IDLE;
            a_byte          <= 8'd0;
            arp_take        <= 1'b0;
            ready           <= 4'd0;

            case (state)
                IDLE: begin
                    word_count <= 8'd0;
                    count      <= 6'd0;
                    if (load_next) begin
                        start_arp   <= next_arp;
                        arp_take    <= next_arp;
                        state       <= START;
                        idle        <= 1'b0;
                        if (next_source == SOURCE_LIST0)
                            list_turn <= 1'b1;
                        else if (next_source == SOURCE_LIST1)
                            list_turn <= 1'b0;
                    end
                end

                START:
                    if (start_arp)
                        state <= PREAMBLE;
                    else begin
                        ready <= source_ready;
                        state <= LOAD;
                    end

                LOAD:
                    if (sampled) begin
                        if (!sampled_valid) begin
                            state <= IDLE;
                            idle  <= 1'b1;
                        end else begin
                            if (word_count != MAX_WORDS)
                                word_count <= word_count + 8'd1;
                            if (sampled_last) begin
                                state          <= LENGTH;
                            end else
                                ready <= source_ready;
                        end
                    end

                LENGTH: begin
                    identification <= identification + 16'd1;
                    state          <= CHECKSUM;
                end

                // checksum pipeline settles in five clocks
                CHECKSUM: begin
                    count <= count + 6'd1;
                    if (count == 6'd4) begin
                        count <= 6'd0;
                        state <= PREAMBLE;
                    end
                end

                PREAMBLE: begin
                    a_kind <= KIND_PREAMBLE;
                    a_byte <= (count == 6'd7) ? 8'hD5 : 8'h55;
                    count  <= count + 6'd1;
                    if (count == 6'd7) begin
                        count        <= 6'd0;
                        state        <= HEADER;
                    end
                end

                HEADER: begin
                    a_kind <= KIND_DATA;
                    a_byte <= header[335:328];
                    count  <= count + 6'd1;
                    if (header_end) begin
                        lane  <= 2'd0;
                        state <= start_arp ? PAD : PAYLOAD;
                    end
                end

                PAYLOAD: begin
                    a_kind <= KIND_DATA;
                    a_byte <= payload_word[31:24];
                    lane   <= lane + 2'd1;
                    if (count != 6'd63)
                        count <= count + 6'd1;
                    if (word_end) begin
                        // pad to 60 bytes
                        if (last_word) begin
                            if (short_frame)
                                state <= PAD;
                            else begin
                                count <= 6'd0;
                                state <= FCS;
                            end
                        end
                    end
                end

                PAD: begin
                    a_kind <= KIND_DATA;
                    count  <= count + 6'd1;
                    if (count == MINIMUM_LAST) begin
                        count <= 6'd0;
                        state <= FCS;
                    end
                end

                FCS: begin
                    a_kind <= KIND_FCS;
                    count  <= count + 6'd1;
                    if (count == 6'd3) begin
                        count <= 6'd0;
                        state <= GAP;
                    end
                end

                // the clock spent in IDLE completes the 12-byte gap
                GAP: begin
                    count <= count + 6'd1;
                    if (count == GAP_LAST) begin
                        state <= IDLE;
                        idle  <= 1'b1;
                    end
                end

                default: begin
                    state <= IDLE;
                    idle  <= 1'b1;
                end
            endcase
        end

    // payload words
    // These registers are set on the way to every state that reads them,
    // and every datagram starts from IDLE after a reset, so none of them
    // needs a reset. header_end is high only in HEADER and word_end only
    // in PAYLOAD, so they enable the loads without a state decode.
    always @(posedge clk) begin
        if (state == LENGTH)
            word_last <= word_count - 8'd1;
        if (state == FCS)
            a_fcs_index <= count[1:0];

        if (header_end) begin
            payload_word <= buffer_held;
            read_index   <= 8'd1;
            word_index   <= 8'd0;
        end else if (word_end) begin
            payload_word <= buffer_held;
            read_index   <= read_index + 8'd1;
            word_index   <= word_index + 8'd1;
        end else begin
            if (state == PAYLOAD)
                payload_word <= {payload_word[23:0], 8'h00};
            if (idle)
                read_index <= 8'd0;
        end
    end

    // ========================================================================
    // CRC and output stage
    // ========================================================================
    // Stage A names each byte and stage B drives the pins. The CRC is
    // updated from stage A, so it holds every data byte when the first FCS
    // slot moves into stage B.
    reg  [31:0] crc;
    wire [31:0] crc_next;
    reg  [7:0]  b_byte;
    reg         b_enable;

    mtd_eth_crc crc_step (
        .crc  (crc),
        .data (a_byte),
        .next (crc_next)
    );

    // FCS, least significant byte first
    wire [31:0] fcs      = ~crc;
    wire [7:0]  fcs_byte = fcs[{a_fcs_index, 3'b000} +: 8];

    // The CRC is preset by every preamble before its first data byte, so it
    // needs no reset.
    always @(posedge clk)
        if (a_kind == KIND_PREAMBLE)
            crc <= 32'hFFFFFFFF;
        else if (a_kind == KIND_DATA)
            crc <= crc_next;

    always @(posedge clk or posedge reset)
        if (reset) begin
            b_byte   <= 8'd0;
            b_enable <= 1'b0;
        end else begin
            b_byte   <= (a_kind == KIND_FCS) ? fcs_byte : a_byte;
            b_enable <= (a_kind != KIND_IDLE);
        end

    // pins
    mtd_eth_ddr_out ddr_out (
        .clk        (clk),
        .tx_enable  (b_enable),
        .tx_byte    (b_byte),
        .eth_txc    (eth_txc),
        .eth_tx_ctl (eth_tx_ctl),
        .eth_txd    (eth_txd)
    );

endmodule

`default_nettype wire
