// ---------------------------------------------------------------------------
// mtd_seg_back_runs.v   run extraction and run queue
// ---------------------------------------------------------------------------
`default_nettype none

module mtd_seg_back_runs #(
    parameter WIDTH      = 1920,
    parameter COORD_BITS = 11,
    parameter DEPTH_LOG2 = 9
) (
    input  wire                  clk,
    input  wire                  reset,

    input  wire                  in_valid,
    output wire                  in_ready,
    input  wire                  in_bit,
    input  wire                  in_eol,

    output wire                  run_valid,
    input  wire                  run_pop,
    output wire                  run_row_end,
    output wire                  run_present,
    output wire [COORD_BITS-1:0] run_start,
    output wire [COORD_BITS-1:0] run_end
);
    localparam ENTRY_BITS = 2 + 2 * COORD_BITS;

    localparam integer          LAST_COLUMN_VALUE  = WIDTH - 1;
    localparam [COORD_BITS-1:0] LAST_COLUMN        = LAST_COLUMN_VALUE[COORD_BITS-1:0];

    // =======================================================================
    // Input register
    // =======================================================================
    // Each pixel is registered here before the run logic sees it, so no
    // path runs from the filter's output through the run decision to the
    // queue.

    reg                   take;
    reg                   pixel_bit;
    reg                   pixel_eol;

    always @(posedge clk or posedge reset)
        if (reset)
            take <= 1'b0;
        else
            take <= in_valid && in_ready;

    always @(posedge clk) begin
        pixel_bit <= in_bit;
        pixel_eol <= in_eol;
    end

    // =======================================================================
    // Run extraction
    // =======================================================================
    // One entry per finished run; the last pixel of a row adds the row-end
    // mark to the same entry, alone when no run ends there.

    reg  [COORD_BITS-1:0] column;
    reg                   in_run;
    reg  [COORD_BITS-1:0] start;

    wire                  run_closes = (in_run && !pixel_bit) || (pixel_bit && pixel_eol);
    wire                  push       = take && (run_closes || pixel_eol);
    wire [COORD_BITS-1:0] push_start = in_run ? start : column;
    wire [COORD_BITS-1:0] push_end   = pixel_bit ? column : column - 1'b1;

    always @(posedge clk or posedge reset)
        if (reset) begin
            column <= {COORD_BITS{1'b0}};
            in_run <= 1'b0;
            start  <= {COORD_BITS{1'b0}};
        end else if (take) begin
            column <= pixel_eol ? {COORD_BITS{1'b0}} : column + 1'b1;
            in_run <= pixel_bit && !pixel_eol;
            if (pixel_bit && !in_run)
                start <= column;
        end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (take && (pixel_eol != (column == LAST_COLUMN)))
            $display("ERROR %m: end of line at column %0d at %0t", column, $time);
`endif

    // =======================================================================
    // Run queue
    // =======================================================================
    // An entry becomes readable one clock after its write, so a read never
    // meets the write of the same address. Space is counted up to the pop,
    // so entries held in the read-ahead still occupy their slots.

    reg  [DEPTH_LOG2:0]   write_pointer;
    reg  [DEPTH_LOG2:0]   write_pointer_seen;
    reg  [DEPTH_LOG2:0]   read_pointer;
    reg                   popped;
    wire [DEPTH_LOG2:0]   level = write_pointer - read_pointer;
    wire                  fetch;
    /* verilator lint_off UNUSEDSIGNAL */ // the top bit only tells full from empty
    wire [DEPTH_LOG2:0]   fetch_index;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [ENTRY_BITS-1:0] fetched;
    wire [ENTRY_BITS-1:0] head;

    // Ready is registered from the level alone, with room for a push in the
    // clock it lags and one from the pixel in the input register, so the
    // run decision stays off the ready path. Pops reach the level a clock
    // late, from a register, so the labeller's pop decision ends at that
    // register. The ready falls three entries earlier than a ready that
    // sees the push and pop of its own clock.
    reg  room;

    assign in_ready = room;

    always @(posedge clk or posedge reset)
        if (reset)
            room <= 1'b1;
        else
            room <= level < (1 << DEPTH_LOG2) - 3;

    always @(posedge clk or posedge reset)
        if (reset) begin
            write_pointer      <= {(DEPTH_LOG2 + 1){1'b0}};
            write_pointer_seen <= {(DEPTH_LOG2 + 1){1'b0}};
            read_pointer       <= {(DEPTH_LOG2 + 1){1'b0}};
            popped             <= 1'b0;
        end else begin
            write_pointer      <= write_pointer + {{DEPTH_LOG2{1'b0}}, push};
            write_pointer_seen <= write_pointer;
            popped             <= run_pop;
            read_pointer       <= read_pointer + {{DEPTH_LOG2{1'b0}}, popped};
        end

    mtd_seg_back_ram #(
        .WIDTH        (ENTRY_BITS),
        .DEPTH        (1 << DEPTH_LOG2),
        .ADDRESS_BITS (DEPTH_LOG2)
    ) queue (
        .clk           (clk),
        .write_enable  (push),
        .write_address (write_pointer[DEPTH_LOG2-1:0]),
        .write_data    ({pixel_eol, run_closes, push_start, push_end}),
        .read_enable   (fetch),
        .read_address  (fetch_index[DEPTH_LOG2-1:0]),
        .read_data     (fetched)
    );

    /* verilator lint_off PINCONNECTEMPTY */ // the queue never drains on purpose
    mtd_seg_back_prefetch #(
        .WIDTH      (ENTRY_BITS),
        .INDEX_BITS (DEPTH_LOG2 + 1)
    ) ahead (
        .clk        (clk),
        .reset      (reset),
        .restart    (1'b0),
        .limit      (write_pointer_seen),
        .read       (fetch),
        .read_index (fetch_index),
        .read_data  (fetched),
        .pop        (run_pop),
        .head_valid (run_valid),
        .head       (head),
        .drained    ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign run_row_end = head[ENTRY_BITS-1];
    assign run_present = head[ENTRY_BITS-2];
    assign run_start   = head[2*COORD_BITS-1:COORD_BITS];
    assign run_end     = head[COORD_BITS-1:0];

`ifndef SYNTHESIS
    always @(posedge clk)
        if (run_pop && !run_valid)
            $display("ERROR %m: pop of an empty run queue at %0t", $time);
`endif
endmodule

`default_nettype wire
