// ---------------------------------------------------------------------------
// mtd_status_builder.v   status datagram payload
// ---------------------------------------------------------------------------
`default_nettype none

module mtd_status_builder (
    input  wire        clk,
    input  wire        reset,

    // settings
    input  wire        enable,
    input  wire [31:0] status_period,
    input  wire [31:0] time_us,

    // channel state, channel c in the fields at c times the field width
    input  wire [1:0]  lost,
    input  wire [13:0] causes,
    input  wire [1:0]  overrun,
    input  wire [15:0] generation,
    input  wire [31:0] first_tag,
    input  wire [31:0] frames_good,
    input  wire [31:0] frames_bad,
    input  wire [31:0] sent_count,
    input  wire [31:0] dropped_count,

    // payload to the transmitter
    output wire        status_valid,
    input  wire        status_ready,
    output reg  [31:0] status_data,
    output wire        status_last
);

    localparam [31:0] HEADER     = 32'h4E4D0201;
    localparam [7:0]  CHANNELS   = 8'd2;
    localparam [3:0]  LAST_WORD  = 4'd9;

    localparam [7:0]  PERIODIC    = 8'd0;
    localparam [7:0]  LOSS_CHANGE = 8'd1;

    // ========================================================================
    // Channel state
    // ========================================================================
    // The enable and every channel input are registered on arrival, so the
    // start decision and the payload multiplexer start from local registers.
    reg         enabled;
    reg  [1:0]  lost_seen;
    reg  [13:0] causes_seen;
    reg  [1:0]  overrun_seen;
    reg  [15:0] generation_seen;
    reg  [31:0] first_tag_seen;
    reg  [31:0] frames_good_seen;
    reg  [31:0] frames_bad_seen;
    reg  [31:0] sent_seen;
    reg  [31:0] dropped_seen;

    always @(posedge clk or posedge reset)
        if (reset) begin
            enabled   <= 1'b0;
            lost_seen <= 2'b00;
        end else begin
            enabled   <= enable;
            lost_seen <= lost;
        end

    always @(posedge clk) begin
        causes_seen      <= causes;
        overrun_seen     <= overrun;
        generation_seen  <= generation;
        first_tag_seen   <= first_tag;
        frames_good_seen <= frames_good;
        frames_bad_seen  <= frames_bad;
        sent_seen        <= sent_count;
        dropped_seen     <= dropped_count;
    end

    // ========================================================================
    // Triggers
    // ========================================================================
    // The first periodic datagram leaves at the first microsecond after
    // reset, and a period of zero sends none. A shorter period takes effect
    // at the next microsecond, a longer one when the current period ends.
    // While the datagrams are off, the reported loss state follows the
    // channels silently, so switching them on does not send a stale change.
    // The timer holds the microseconds left plus one, so it reloads with the
    // period itself and needs no subtractor for the reload value. Its
    // compares and its decrement are registered, the compares in halves,
    // because the remaining time only moves at a tick and the ticks are 125
    // clocks apart. The time is compared with its last value in pairs of
    // bits, and the tick is the OR of the pair flags.
    //
    // A datagram is decided one clock before it starts. The decision keeps
    // the loss state and the reason, so a change in the clock between is
    // reported by the next datagram.
    reg  [31:0] time_seen;
    reg  [31:0] last_time;
    reg  [15:0] time_step;
    reg         tick;
    reg  [31:0] remaining;
    reg  [31:0] remaining_less;
    reg  [31:0] period_seen;
    reg         period_zero;
    reg  [1:0]  one_parts;
    reg         above_high;
    reg         equal_high;
    reg         above_low;
    reg         expired;
    reg         periodic_pending;
    reg  [1:0]  reported_lost;
    reg         decided;
    reg  [7:0]  decided_reason;
    reg  [1:0]  decided_lost;
    reg         sending;
    reg  [3:0]  word;
    reg  [15:0] sequence_number;
    reg  [7:0]  reason;
    reg  [31:0] snapshot_time;
    reg  [1:0]  snapshot_lost;
    integer     k;

    wire       change       = (lost_seen != reported_lost);
    wire       start_change = enabled && !sending && !decided && change;
    wire       start_period = enabled && !sending && !decided && !change && periodic_pending;
    wire       advance      = sending && status_ready;

    assign status_valid = sending;
    assign status_last  = sending && (word == LAST_WORD);

    always @(posedge clk)
        time_seen <= time_us;

    always @(posedge clk or posedge reset)
        if (reset) begin
            last_time        <= 32'd0;
            time_step        <= 16'd0;
            tick             <= 1'b0;
            remaining        <= 32'd1;
            period_zero      <= 1'b1;
            one_parts        <= 2'b00;
            above_high       <= 1'b0;
            equal_high       <= 1'b0;
            above_low        <= 1'b0;
            expired          <= 1'b0;
            periodic_pending <= 1'b0;
            reported_lost    <= 2'b00;
            decided          <= 1'b0;
            sending          <= 1'b0;
            word             <= 4'd0;
            sequence_number  <= 16'd0;
        end else begin
            // period timer
            // Ticks are 125 clocks apart, so the reload decision is taken
            // from registers that settled since the last tick.
            last_time    <= time_seen;
            for (k = 0; k < 16; k = k + 1)
                time_step[k] <= |(time_seen[2*k +: 2] ^ last_time[2*k +: 2]);
            tick         <= |time_step;
            period_zero  <= status_period == 32'd0;
            one_parts    <= {remaining[31:16] == 16'd0, remaining[15:0] == 16'd1};
            above_high   <= remaining[31:16] >  period_seen[31:16];
            equal_high   <= remaining[31:16] == period_seen[31:16];
            above_low    <= remaining[15:0]  >  period_seen[15:0];
            expired      <= (one_parts == 2'b11) || above_high || (equal_high && above_low);

            // A zero period reloads one, as period_seen with its low bit set.
            if (tick) begin
                if (expired) begin
                    remaining <= {period_seen[31:1], period_seen[0] | period_zero};
                    if (!period_zero)
                        periodic_pending <= 1'b1;
                end else
                    remaining <= remaining_less;
            end

            if (!enabled) begin
                reported_lost    <= lost_seen;
                periodic_pending <= 1'b0;
            end

            // decision
            decided <= start_change || start_period;
            if (start_period)
                periodic_pending <= 1'b0;

            // start
            if (decided) begin
                sending       <= 1'b1;
                word          <= 4'd0;
                reported_lost <= decided_lost;
            end

            // advance
            if (advance) begin
                word <= word + 4'd1;
                if (word == LAST_WORD) begin
                    sending         <= 1'b0;
                    sequence_number <= sequence_number + 16'd1;
                end
            end
        end

    // The period, the decrement and the fields of the decision and the
    // snapshot have no reset. The period and the decrement load in every
    // clock, reset included. The first expiry after a reset follows from
    // the remaining time of one alone, and the decrement is read only at a
    // tick. The other fields are read only after decided, which loads them.
    always @(posedge clk) begin
        period_seen    <= status_period;
        remaining_less <= remaining - 32'd1;

        if (start_change || start_period) begin
            decided_reason <= start_change ? LOSS_CHANGE : PERIODIC;
            decided_lost   <= lost_seen;
        end

        if (decided) begin
            reason        <= decided_reason;
            snapshot_time <= time_seen;
            snapshot_lost <= decided_lost;
        end
    end

    // ========================================================================
    // Payload words
    // ========================================================================
    // The word to be shown next is registered, so the output leaves a flop.
    // The word after it is named by a one-hot register, so the ready of the
    // transmitter only enables the load.
    reg  [9:1]  next_hot;
    wire [31:0] next_data =
          ({32{next_hot[1]}} & {sequence_number, CHANNELS, reason})
        | ({32{next_hot[2]}} & snapshot_time)
        | ({32{next_hot[3]}} & {snapshot_lost[0], causes_seen[6:0], generation_seen[7:0], first_tag_seen[15:0]})
        | ({32{next_hot[4]}} & {frames_good_seen[15:0], frames_bad_seen[15:0]})
        | ({32{next_hot[5]}} & {sent_seen[15:0], dropped_seen[15:0]})
        | ({32{next_hot[6]}} & {snapshot_lost[1], causes_seen[13:7], generation_seen[15:8], first_tag_seen[31:16]})
        | ({32{next_hot[7]}} & {frames_good_seen[31:16], frames_bad_seen[31:16]})
        | ({32{next_hot[8]}} & {sent_seen[31:16], dropped_seen[31:16]})
        | ({32{next_hot[9]}} & {30'd0, overrun_seen});

    always @(posedge clk or posedge reset)
        if (reset) begin
            status_data <= 32'd0;
            next_hot    <= 9'd0;
        end else if (decided) begin
            status_data <= HEADER;
            next_hot    <= 9'd1;
        end else if (advance) begin
            status_data <= next_data;
            next_hot    <= {next_hot[8:1], 1'b0};
        end

endmodule

`default_nettype wire
