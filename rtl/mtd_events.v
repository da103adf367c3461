// ---------------------------------------------------------------------------
// mtd_events.v   event pulses from the Ethernet counters
// ---------------------------------------------------------------------------
`default_nettype none

module mtd_events (
    input  wire        clk,
    input  wire        reset,
    input  wire [15:0] dropped_count0,
    input  wire [15:0] dropped_count1,
    input  wire [15:0] bad_request_count,
    output wire [2:0]  event_set
);
    // Each count is registered on arrival, and each pair of its bits is
    // compared with the registered copy as it arrives, so an event is the
    // OR of registered pair flags. The pair flags have no reset, because
    // the counts are cleared by the same host reset as this unit and read
    // zero when it leaves reset.
    reg [15:0] dropped_now0;
    reg [15:0] dropped_now1;
    reg [15:0] bad_request_now;
    reg [15:0] dropped_step;
    reg [7:0]  bad_request_step;
    reg        dropped_event;
    reg        bad_request_event;
    integer    k;

    always @(posedge clk) begin
        dropped_now0    <= dropped_count0;
        dropped_now1    <= dropped_count1;
        bad_request_now <= bad_request_count;

        for (k = 0; k < 8; k = k + 1) begin
            dropped_step[k]     <= |(dropped_count0[2*k +: 2] ^ dropped_now0[2*k +: 2]);
            dropped_step[k + 8] <= |(dropped_count1[2*k +: 2] ^ dropped_now1[2*k +: 2]);
            bad_request_step[k] <= |(bad_request_count[2*k +: 2] ^ bad_request_now[2*k +: 2]);
        end
    end

    always @(posedge clk or posedge reset)
        if (reset) begin
            dropped_event     <= 1'b0;
            bad_request_event <= 1'b0;
        end else begin
            dropped_event     <= |dropped_step;
            bad_request_event <= |bad_request_step;
        end

    // bit 2, the register time-out, cannot occur: every register is held or
    // mirrored in the system clock
    assign event_set = {1'b0, bad_request_event, dropped_event};
endmodule

`default_nettype wire
