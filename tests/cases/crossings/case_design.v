// ---------------------------------------------------------------------------
// case_design.v   two-clock design holding each crossing structure
// ---------------------------------------------------------------------------
`default_nettype none

module crossing_case (
    input  wire clk_a,
    input  wire clk_b,
    input  wire reset_n,
    input  wire sense,
    output reg  led,
    output wire frame_parity
);

    // =======================================================================
    // Resets
    // =======================================================================

    wire board_reset_held;
    wire reset_a;
    wire reset_b;
    wire logic_reset_a;
    wire logic_reset_b;
    wire observe_reset_b;
    wire branch_b_0;
    wire branch_b_1;
    wire reset_c;
    wire logic_reset_c;
    wire unit_reset_a;
    reg        stretching    = 1'b0;
    reg  [7:0] stretch_count = 8'd0;

    // The clk_a reset starts at clk_a registers, as the raw domain resets of
    // the detector start at system clock registers.
    mtd_reset_sync board_sync (.clk(clk_a), .async_reset(!reset_n), .reset(board_reset_held));

    // The stretch runs free from configuration without a reset, so no
    // register without a reset takes the assertion of a clk_a reset.
    always @(posedge clk_a) begin
        stretch_count <= stretch_count + 8'd1;
        stretching    <= stretch_count == 8'hFF;
    end

    // The clk_a tree has one level and the clk_b tree two, with two branches.
    mtd_reset_sync   reset_a_sync     (.clk(clk_a), .async_reset(board_reset_held || stretching), .reset(reset_a));
    mtd_reset_stage  reset_a_stage    (.clk(clk_a), .domain_reset(reset_a),                       .reset(logic_reset_a));
    mtd_reset_sync   reset_b_sync     (.clk(clk_b), .async_reset(!reset_n || logic_reset_a),      .reset(reset_b));
    mtd_reset_branch reset_b_branch_0 (.clk(clk_b), .domain_reset(reset_b),                       .reset(branch_b_0));
    mtd_reset_branch reset_b_branch_1 (.clk(clk_b), .domain_reset(reset_b),                       .reset(branch_b_1));
    mtd_reset_stage  reset_b_stage    (.clk(clk_b), .domain_reset(branch_b_0),                    .reset(logic_reset_b));
    mtd_reset_stage  observe_b_stage  (.clk(clk_b), .domain_reset(branch_b_1),                    .reset(observe_reset_b));

    // The second clk_b synchronizer takes the stretch, a raw reset that the
    // first does not take, so its stage may release a clock earlier. The unit
    // synchronizer releases one clk_a register straight from the stretch.
    mtd_reset_sync   reset_c_sync     (.clk(clk_b), .async_reset(!reset_n || stretching),         .reset(reset_c));
    mtd_reset_stage  reset_c_stage    (.clk(clk_b), .domain_reset(reset_c),                       .reset(logic_reset_c));
    mtd_reset_sync   unit_sync        (.clk(clk_a), .async_reset(stretching),                     .reset(unit_reset_a));

    // =======================================================================
    // Stimulus in clk_a
    // =======================================================================

    reg  [7:0] count_a;
    reg  [3:0] events_a;
    reg  [3:0] events_gray;
    reg        level_a;
    (* keep *) reg unit_toggle;
    wire [3:0] events_next = events_a + 4'd1;

    always @(posedge clk_a or posedge unit_reset_a)
        if (unit_reset_a)
            unit_toggle <= 1'b0;
        else
            unit_toggle <= !unit_toggle;

    always @(posedge clk_a or posedge logic_reset_a)
        if (logic_reset_a) begin
            count_a     <= 8'd0;
            events_a    <= 4'd0;
            events_gray <= 4'd0;
            level_a     <= 1'b0;
        end else begin
            count_a <= count_a + 8'd1;
            level_a <= count_a[7] ^ unit_toggle;
            if (count_a[4:0] == 5'd0) begin
                events_a    <= events_next;
                events_gray <= events_next ^ (events_next >> 1);
            end
        end

    // =======================================================================
    // Crossings
    // =======================================================================

    reg  [7:0] count_b;
    reg  [1:0] count_c;
    wire [7:0] fifo_data;
    wire       fifo_empty;
    wire [4:0] fifo_level;
    wire       handshake_ready;
    wire       handshake_valid;
    wire [7:0] handshake_data;
    wire [3:0] events_gray_b;
    wire       level_b;
    wire       pulse_b;
    wire       sense_b;

    /* verilator lint_off PINCONNECTEMPTY */
    mtd_async_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) fifo (
        .write_clk    (clk_a),
        .write_reset  (logic_reset_a),
        .write_enable (count_a[0]),
        .write_data   (count_a),
        .write_full   (),
        .write_level  (),
        .read_clk     (clk_b),
        .read_reset   (logic_reset_b),
        .read_enable  (count_b[1]),
        .read_data    (fifo_data),
        .read_empty   (fifo_empty),
        .read_level   (fifo_level)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    mtd_handshake #(.WIDTH(8)) handshake (
        .src_clk   (clk_a),
        .src_reset (logic_reset_a),
        .src_valid (count_a[2]),
        .src_ready (handshake_ready),
        .src_data  (count_a),
        .dst_clk   (clk_b),
        .dst_reset (logic_reset_b),
        .dst_valid (handshake_valid),
        .dst_data  (handshake_data)
    );

    mtd_sync #(.WIDTH(4)) events_sync (.clk(clk_b), .reset(logic_reset_b), .in(events_gray), .out(events_gray_b));
    mtd_sync              level_sync  (.clk(clk_b), .reset(logic_reset_b), .in(level_a),     .out(level_b));
    mtd_sync              sense_sync  (.clk(clk_b), .reset(logic_reset_b), .in(sense),       .out(sense_b));

    mtd_pulse_cross pulse (
        .src_clk   (clk_a),
        .src_reset (logic_reset_a),
        .src_pulse (count_a[5:0] == 6'd63 && handshake_ready),
        .dst_clk   (clk_b),
        .dst_reset (logic_reset_b),
        .dst_pulse (pulse_b)
    );

    // =======================================================================
    // Receive unit in clk_b
    // =======================================================================

    // The receive unit is restarted while the sensed pin is low, so its
    // reset has an origin that the clk_b system reset lacks.
    reg  receive_restart;
    wire receive_reset;

    always @(posedge clk_b or posedge observe_reset_b)
        if (observe_reset_b)
            receive_restart <= 1'b0;
        else
            receive_restart <= !sense_b;

    mtd_reset_sync receive_sync (.clk(clk_b), .async_reset(observe_reset_b || receive_restart), .reset(receive_reset));

    case_receive receive (
        .clk    (clk_b),
        .reset  (receive_reset),
        .valid  (handshake_valid),
        .data   (handshake_data),
        .parity (frame_parity)
    );

    // =======================================================================
    // Observation in clk_b
    // =======================================================================

    always @(posedge clk_b or posedge logic_reset_c)
        if (logic_reset_c)
            count_c <= 2'd0;
        else
            count_c <= count_c + 2'd1;

    always @(posedge clk_b or posedge observe_reset_b)
        if (observe_reset_b) begin
            count_b <= 8'd0;
            led     <= 1'b0;
        end else begin
            count_b <= count_b + 8'd1;
            led     <= ^{fifo_data, fifo_empty, fifo_level, handshake_valid, handshake_data,
                         events_gray_b, level_b, pulse_b, sense_b, count_b, count_c};
        end

endmodule

// ===========================================================================
// Receive unit
// ===========================================================================

module case_receive (
    input  wire       clk,
    input  wire       reset,
    input  wire       valid,
    input  wire [7:0] data,
    output wire       parity
);

    localparam [1:0] IDLE   = 2'd0;
    localparam [1:0] HEADER = 2'd1;
    localparam [1:0] BODY   = 2'd2;

    // The registers are kept by name, because the cases address them by
    // their RTL names and synthesis would otherwise name them after their cells.
    (* keep *) reg        reset_seen;
    (* keep *) reg        frame_end_seen;
    (* keep *) reg  [1:0] state;
    (* keep *) reg        pending;
    (* keep *) reg        full;
    (* keep *) reg  [3:0] write_address;
    (* keep *) reg  [3:0] read_address;
    (* keep *) reg  [7:0] read_word;
    (* keep *) reg  [7:0] frame_count;
               reg  [7:0] buffer [0:15];

    wire       frame_end   = valid && state == BODY && data == 8'hFF;
    wire       take        = valid && state == BODY && !full;
    wire [7:0] buffer_word = buffer[read_address];

    // Sampling register
    always @(posedge clk)
        reset_seen <= reset;

    // Frame logic
    always @(posedge clk or posedge reset)
        if (reset) begin
            state         <= IDLE;
            pending       <= 1'b0;
            full          <= 1'b0;
            write_address <= 4'd0;
        end else begin
            case (state)
                IDLE:    if (valid && data == 8'hA5) state <= HEADER;
                HEADER:  if (valid) state <= BODY;
                default: if (frame_end) state <= IDLE;
            endcase
            if (state == HEADER && valid)
                pending <= 1'b1;
            else if (frame_end)
                pending <= 1'b0;
            if (take)
                write_address <= write_address + 4'd1;
            full <= write_address + 4'd2 == read_address;
        end

    always @(posedge clk)
        if (take)
            buffer[write_address] <= data;

    // The end flag has no reset of its own and is cleared from the sampling
    // register one clock after the reset asserts.
    always @(posedge clk)
        if (reset_seen)
            frame_end_seen <= 1'b0;
        else
            frame_end_seen <= pending && frame_end && !full;

    // Frame count and read-out
    always @(posedge clk or posedge reset)
        if (reset) begin
            frame_count  <= 8'd0;
            read_address <= 4'd0;
            read_word    <= 8'd0;
        end else begin
            if (frame_end_seen)
                frame_count <= frame_count + 8'd1;
            read_address <= read_address + 4'd1;
            read_word    <= buffer_word;
        end

    assign parity = ^{frame_count, read_word};

endmodule

`default_nettype wire
