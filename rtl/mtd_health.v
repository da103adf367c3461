// ---------------------------------------------------------------------------
// mtd_health.v   camera loss detection, causes and abort
// ---------------------------------------------------------------------------
`default_nettype none

module mtd_health #(
    // Timers count time_tick_us and system clocks, so the rate is not used.
    /* verilator lint_off UNUSEDPARAM */
    parameter CLOCKS_PER_US = 125
    /* verilator lint_on UNUSEDPARAM */
) (
    input  wire        clk,
    input  wire        reset,

    input  wire [15:0] status_frame,
    input  wire [15:0] status_lines,
    input  wire [15:0] status_heartbeat,
    input  wire        status_in_frame,
    input  wire [15:0] status_good,
    input  wire [15:0] status_bad,
    input  wire [2:0]  status_fault_event_toggle,
    input  wire        status_overrun_toggle,

    input  wire [31:0] line_timeout,
    input  wire [31:0] frame_timeout,
    input  wire [31:0] clock_timeout,
    input  wire        time_tick_us,

    output reg         lost,
    output reg  [7:0]  causes,
    output reg         loss_change,
    output reg         abort_valid,
    output reg  [15:0] abort_frame,
    output reg  [15:0] loss_events
);

    // =======================================================================
    // Input stage
    // =======================================================================
    // Every input is registered on arrival, because the status mirrors sit
    // in the capture by the camera pins and this unit by the host port.
    // Only the pair compares of the change detection take an input through
    // a LUT. The registers load in reset as well, so they hold the inputs
    // when the change detection primes.
    reg  [15:0] frame_in;
    reg  [15:0] lines_in;
    reg  [15:0] heartbeat_in;
    reg         in_frame_in;
    reg  [15:0] good_in;
    reg  [15:0] bad_in;
    reg  [2:0]  toggle_in;
    reg         overrun_in;
    reg         tick;

    always @(posedge clk) begin
        frame_in     <= status_frame;
        lines_in     <= status_lines;
        heartbeat_in <= status_heartbeat;
        in_frame_in  <= status_in_frame;
        good_in      <= status_good;
        bad_in       <= status_bad;
        toggle_in    <= status_fault_event_toggle;
        overrun_in   <= status_overrun_toggle;
        tick         <= time_tick_us;
    end

    // =======================================================================
    // Change detection
    // =======================================================================
    // Each count is compared in pairs of bits with its registered copy as
    // it arrives, so a change flag is the OR of eight registered pair flags.
    // The pair flags equal the compare of the registered copy with its value
    // of the clock before. The first clock after reset only loads them, so
    // no step is seen against the values held in reset. The pair flags and
    // the last values of the toggles have no reset, because they load in
    // every clock, reset included, and every change flag is gated by
    // primed.
    reg         primed;
    reg  [7:0]  frame_pairs;
    reg  [7:0]  lines_pairs;
    reg  [7:0]  heartbeat_pairs;
    reg  [7:0]  good_pairs;
    reg  [7:0]  bad_pairs;
    reg  [2:0]  last_toggle;
    reg         last_overrun;
    reg         frame_seen;
    reg         lines_seen;
    reg         heartbeat_seen;
    reg         good_seen;
    reg         bad_seen;
    reg  [2:0]  fault_seen;
    reg         overrun_seen;
    integer     k;

    always @(posedge clk) begin
        for (k = 0; k < 8; k = k + 1) begin
            frame_pairs[k]     <= |(status_frame[2*k +: 2]     ^ frame_in[2*k +: 2]);
            lines_pairs[k]     <= |(status_lines[2*k +: 2]     ^ lines_in[2*k +: 2]);
            heartbeat_pairs[k] <= |(status_heartbeat[2*k +: 2] ^ heartbeat_in[2*k +: 2]);
            good_pairs[k]      <= |(status_good[2*k +: 2]      ^ good_in[2*k +: 2]);
            bad_pairs[k]       <= |(status_bad[2*k +: 2]       ^ bad_in[2*k +: 2]);
        end
        last_toggle  <= toggle_in;
        last_overrun <= overrun_in;
    end

    always @(posedge clk or posedge reset)
        if (reset) begin
            primed         <= 1'b0;
            frame_seen     <= 1'b0;
            lines_seen     <= 1'b0;
            heartbeat_seen <= 1'b0;
            good_seen      <= 1'b0;
            bad_seen       <= 1'b0;
            fault_seen     <= 3'b000;
            overrun_seen   <= 1'b0;
        end else begin
            primed         <= 1'b1;
            frame_seen     <= primed & (|frame_pairs);
            lines_seen     <= primed & (|lines_pairs);
            heartbeat_seen <= primed & (|heartbeat_pairs);
            good_seen      <= primed & (|good_pairs);
            bad_seen       <= primed & (|bad_pairs);
            fault_seen     <= {3{primed}} & (toggle_in ^ last_toggle);
            overrun_seen   <= primed & (overrun_in ^ last_overrun);
        end

    // =======================================================================
    // Timers
    // =======================================================================
    // Each timer stops once it has expired, and a timeout of zero turns its
    // check off. The compare with the time-out is registered a clock before
    // the expiry and cleared in a restart, so a compare of the count before
    // a restart is never used. A timer has one bit more than its time-out,
    // so the clocks that it counts on before its expiry stops it can never
    // wrap it. The timers have no reset, because primed holds every restart
    // from reset to the first clock after it.
    reg  [32:0] clock_timer;
    reg  [32:0] line_timer;
    reg  [32:0] frame_timer;
    reg  [2:0]  timeout_set;
    reg  [2:0]  reached;
    reg         clock_expired;
    reg         line_expired;
    reg         frame_expired;
    reg         clock_event;
    reg         line_event;
    reg         frame_event;

    // timer restarts
    wire clock_restart = ~primed | heartbeat_seen;
    wire line_restart  = ~primed | ~in_frame_in | lines_seen;
    wire frame_restart = ~primed | frame_seen;

    // expiry, a clock after the compare
    wire clock_due = ~clock_restart & timeout_set[0] & reached[0];
    wire line_due  = ~line_restart  & timeout_set[1] & reached[1];
    wire frame_due = ~frame_restart & timeout_set[2] & reached[2];

    always @(posedge clk) begin
        if (clock_restart)
            clock_timer <= 33'd0;
        else if (tick && !clock_expired)
            clock_timer <= clock_timer + 33'd1;

        if (line_restart)
            line_timer <= 33'd0;
        else if (!line_expired)
            line_timer <= line_timer + 33'd1;

        if (frame_restart)
            frame_timer <= 33'd0;
        else if (tick && !frame_expired)
            frame_timer <= frame_timer + 33'd1;
    end

    always @(posedge clk or posedge reset)
        if (reset) begin
            timeout_set   <= 3'b000;
            reached       <= 3'b000;
            clock_expired <= 1'b0;
            line_expired  <= 1'b0;
            frame_expired <= 1'b0;
            clock_event   <= 1'b0;
            line_event    <= 1'b0;
            frame_event   <= 1'b0;
        end else begin
            // compares
            timeout_set <= {frame_timeout != 32'd0, line_timeout != 32'd0, clock_timeout != 32'd0};
            reached[0]  <= ~clock_restart & (clock_timer >= {1'b0, clock_timeout});
            reached[1]  <= ~line_restart  & (line_timer  >= {1'b0, line_timeout});
            reached[2]  <= ~frame_restart & (frame_timer >= {1'b0, frame_timeout});

            // An expiry is an event on its first clock only.
            clock_expired <= clock_due;
            line_expired  <= line_due;
            frame_expired <= frame_due;
            clock_event   <= clock_due & ~clock_expired;
            line_event    <= line_due  & ~line_expired;
            frame_event   <= frame_due & ~frame_expired;
        end

    wire abort_issue = clock_event | line_event | frame_event;

    // =======================================================================
    // Abort and its outcome
    // =======================================================================
    // An abort is taken as done when the frame it names is counted bad
    // before the frame number moves on or a good frame ends. While the
    // watch is open the frame number has not moved since the abort, so the
    // named frame is still current unless frame_seen shows a step in the
    // same sample as the bad count. The clock right after the abort is the
    // exception, because that step may be the one that the abort took.
    // The frame number has no reset and is read only with abort_valid.
    reg abort_watch;

    wire abort_landed = abort_watch & bad_seen & (abort_valid | ~frame_seen);

    always @(posedge clk or posedge reset)
        if (reset) begin
            abort_valid <= 1'b0;
            abort_watch <= 1'b0;
        end else begin
            abort_valid <= abort_issue;

            if (abort_issue)
                abort_watch <= 1'b1;
            else if (good_seen || bad_seen || frame_seen)
                abort_watch <= 1'b0;
        end

    always @(posedge clk)
        if (abort_issue)
            abort_frame <= frame_in;

    // =======================================================================
    // Loss state
    // =======================================================================
    // The causes of each clock are registered with their OR and the good
    // frame flag, and the loss count adds a registered step, so the loss
    // state and the count take a clock each after the causes.
    wire [7:0] cause_event = {overrun_seen, abort_landed, fault_seen, frame_event, line_event, clock_event};

    reg  [7:0] cause_step;
    reg        cause_any;
    reg        good_step;
    reg        loss_step;

    wire       lost_next = cause_any | (lost & ~good_step);

    always @(posedge clk or posedge reset)
        if (reset) begin
            cause_step  <= 8'd0;
            cause_any   <= 1'b0;
            good_step   <= 1'b0;
            lost        <= 1'b0;
            causes      <= 8'd0;
            loss_change <= 1'b0;
            loss_step   <= 1'b0;
            loss_events <= 16'd0;
        end else begin
            cause_step  <= cause_event;
            cause_any   <= |cause_event;
            good_step   <= good_seen;
            lost        <= lost_next;
            causes      <= good_step ? cause_step : (causes | cause_step);
            loss_change <= lost_next ^ lost;
            loss_step   <= lost_next & ~lost;
            if (loss_step)
                loss_events <= loss_events + 16'd1;
        end

endmodule

`default_nettype wire
