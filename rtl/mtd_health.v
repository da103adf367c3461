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
    // Change detection
    // =======================================================================
    // The first clock after reset only loads the last values, so no step is
    // seen against the reset values.
    reg         primed;
    reg  [15:0] last_frame;
    reg  [15:0] last_lines;
    reg  [15:0] last_heartbeat;
    reg  [15:0] last_good;
    reg  [15:0] last_bad;
    reg  [2:0]  last_toggle;
    reg         last_overrun;
    reg         frame_seen;
    reg         lines_seen;
    reg         heartbeat_seen;
    reg         good_seen;
    reg         bad_seen;
    reg  [2:0]  fault_seen;
    reg         overrun_seen;

    always @(posedge clk or posedge reset)
        if (reset) begin
            primed         <= 1'b0;
            last_frame     <= 16'd0;
            last_lines     <= 16'd0;
            last_heartbeat <= 16'd0;
            last_good      <= 16'd0;
            last_bad       <= 16'd0;
            last_toggle    <= 3'b000;
            last_overrun   <= 1'b0;
            frame_seen     <= 1'b0;
            lines_seen     <= 1'b0;
            heartbeat_seen <= 1'b0;
            good_seen      <= 1'b0;
            bad_seen       <= 1'b0;
            fault_seen     <= 3'b000;
            overrun_seen   <= 1'b0;
        end else begin
            primed         <= 1'b1;
            last_frame     <= status_frame;
            last_lines     <= status_lines;
            last_heartbeat <= status_heartbeat;
            last_good      <= status_good;
            last_bad       <= status_bad;
            last_toggle    <= status_fault_event_toggle;
            last_overrun   <= status_overrun_toggle;
            frame_seen     <= primed & (status_frame     != last_frame);
            lines_seen     <= primed & (status_lines     != last_lines);
            heartbeat_seen <= primed & (status_heartbeat != last_heartbeat);
            good_seen      <= primed & (status_good      != last_good);
            bad_seen       <= primed & (status_bad       != last_bad);
            fault_seen     <= {3{primed}} & (status_fault_event_toggle ^ last_toggle);
            overrun_seen   <= primed & (status_overrun_toggle ^ last_overrun);
        end

    // =======================================================================
    // Timers
    // =======================================================================
    // Each timer stops once it has expired, and a timeout of zero turns its
    // check off. An expiry is an event on its first clock only.
    reg  [31:0] clock_timer;
    reg  [31:0] line_timer;
    reg  [31:0] frame_timer;
    reg         clock_expired;
    reg         line_expired;
    reg         frame_expired;
    reg         clock_expired_last;
    reg         line_expired_last;
    reg         frame_expired_last;

    // timer restarts
    wire clock_restart = ~primed | heartbeat_seen;
    wire line_restart  = ~primed | ~status_in_frame | lines_seen;
    wire frame_restart = ~primed | frame_seen;

    always @(posedge clk or posedge reset)
        if (reset) begin
            clock_timer        <= 32'd0;
            line_timer         <= 32'd0;
            frame_timer        <= 32'd0;
            clock_expired      <= 1'b0;
            line_expired       <= 1'b0;
            frame_expired      <= 1'b0;
            clock_expired_last <= 1'b0;
            line_expired_last  <= 1'b0;
            frame_expired_last <= 1'b0;
        end else begin
            if (clock_restart)
                clock_timer <= 32'd0;
            else if (time_tick_us && !clock_expired)
                clock_timer <= clock_timer + 32'd1;

            if (line_restart)
                line_timer <= 32'd0;
            else if (!line_expired)
                line_timer <= line_timer + 32'd1;

            if (frame_restart)
                frame_timer <= 32'd0;
            else if (time_tick_us && !frame_expired)
                frame_timer <= frame_timer + 32'd1;

            clock_expired <= ~clock_restart & (clock_timeout != 32'd0) & (clock_timer >= clock_timeout);
            line_expired  <= ~line_restart  & (line_timeout  != 32'd0) & (line_timer  >= line_timeout);
            frame_expired <= ~frame_restart & (frame_timeout != 32'd0) & (frame_timer >= frame_timeout);

            clock_expired_last <= clock_expired;
            line_expired_last  <= line_expired;
            frame_expired_last <= frame_expired;
        end

    // expiry events
    wire clock_event = clock_expired & ~clock_expired_last;
    wire line_event  = line_expired  & ~line_expired_last;
    wire frame_event = frame_expired & ~frame_expired_last;
    wire abort_issue = clock_event | line_event | frame_event;

    // =======================================================================
    // Abort and its outcome
    // =======================================================================
    // An abort is taken as done when the frame it names is counted bad
    // before the frame number moves on or a good frame ends.
    reg        abort_watch;
    reg [15:0] watch_frame;

    wire abort_landed = abort_watch & bad_seen & (status_frame == watch_frame);

    always @(posedge clk or posedge reset)
        if (reset) begin
            abort_valid <= 1'b0;
            abort_frame <= 16'd0;
            abort_watch <= 1'b0;
            watch_frame <= 16'd0;
        end else begin
            abort_valid <= abort_issue;
            if (abort_issue)
                abort_frame <= status_frame;

            if (abort_issue) begin
                abort_watch <= 1'b1;
                watch_frame <= status_frame;
            end else if (good_seen || bad_seen || frame_seen) begin
                abort_watch <= 1'b0;
            end
        end

    // =======================================================================
    // Loss state
    // =======================================================================
    // causes, lost flag and loss count
    wire [7:0] cause_event = {overrun_seen, abort_landed, fault_seen, frame_event, line_event, clock_event};
    wire       lost_next   = (|cause_event) | (lost & ~good_seen);

    always @(posedge clk or posedge reset)
        if (reset) begin
            lost        <= 1'b0;
            causes      <= 8'd0;
            loss_change <= 1'b0;
            loss_events <= 16'd0;
        end else begin
            lost        <= lost_next;
            causes      <= good_seen ? cause_event : (causes | cause_event);
            loss_change <= lost_next ^ lost;
            if (lost_next && !lost)
                loss_events <= loss_events + 16'd1;
        end

endmodule

`default_nettype wire
