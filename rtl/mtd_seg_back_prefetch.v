// ---------------------------------------------------------------------------
// mtd_seg_back_prefetch.v   read-ahead buffer on a sequential RAM
// ---------------------------------------------------------------------------
`default_nettype none

module mtd_seg_back_prefetch #(
    parameter WIDTH      = 32,
    parameter INDEX_BITS = 10
) (
    input  wire                  clk,
    input  wire                  reset,

    input  wire                  restart,
    input  wire [INDEX_BITS-1:0] limit,

    output wire                  read,
    output reg  [INDEX_BITS-1:0] read_index,
    input  wire [WIDTH-1:0]      read_data,

    input  wire                  pop,
    output wire                  head_valid,
    output wire [WIDTH-1:0]      head,
    output wire                  drained
);
    // A read is requested from registered state only, because the RAM
    // output and the consumer's pop decision are both late in the clock.
    // Returned words always enter the store, and the head register refills
    // from the store, so a pop steers nothing but the head.

    reg              in_flight;
    reg  [1:0]       count;
    reg  [1:0]       head_pointer;
    reg  [1:0]       tail_pointer;
    reg              head_full;
    reg  [WIDTH-1:0] head_entry;
    reg  [WIDTH-1:0] entries [0:3];

    wire       refill     = pop || !head_full;
    wire       take_store = refill && count != 2'd0;
    wire [2:0] held       = {1'b0, count} + {2'b00, head_full} + {2'b00, in_flight};

    assign read       = !restart && read_index != limit && held < 3'd4;
    assign head_valid = head_full;
    assign head       = head_entry;
    assign drained    = !head_full && count == 2'd0 && !in_flight && read_index == limit;

    always @(posedge clk or posedge reset)
        if (reset) begin
            in_flight    <= 1'b0;
            count        <= 2'd0;
            head_pointer <= 2'd0;
            tail_pointer <= 2'd0;
            head_full    <= 1'b0;
            read_index   <= {INDEX_BITS{1'b0}};
        end else if (restart) begin
            in_flight    <= 1'b0;
            count        <= 2'd0;
            head_pointer <= 2'd0;
            tail_pointer <= 2'd0;
            head_full    <= 1'b0;
            read_index   <= {INDEX_BITS{1'b0}};
        end else begin
            in_flight <= read;
            count     <= count - {1'b0, take_store} + {1'b0, in_flight};
            if (refill)
                head_full <= count != 2'd0;
            if (take_store)
                head_pointer <= head_pointer + 1'b1;
            if (in_flight)
                tail_pointer <= tail_pointer + 1'b1;
            if (read)
                read_index <= read_index + 1'b1;
        end

    always @(posedge clk) begin
        if (take_store)
            head_entry <= entries[head_pointer];
        if (in_flight)
            entries[tail_pointer] <= read_data;
    end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (pop && !head_valid && !restart)
            $display("ERROR %m: pop without an entry at %0t", $time);
`endif
endmodule

`default_nettype wire
