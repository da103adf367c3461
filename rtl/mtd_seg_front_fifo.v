// ---------------------------------------------------------------------------
// mtd_seg_front_fifo.v   show-ahead FIFO on a synchronous-read RAM
// ---------------------------------------------------------------------------
`default_nettype none

module mtd_seg_front_fifo #(
    parameter WIDTH      = 32,
    parameter DEPTH_LOG2 = 5,
    parameter SPARE      = 1,
    parameter BLOCK_RAM  = 0
) (
    input  wire                clk,
    input  wire                reset,

    input  wire                push,
    input  wire [WIDTH-1:0]    push_data,

    input  wire                pop,
    output wire                out_valid,
    output wire [WIDTH-1:0]    out_data,
    output wire [DEPTH_LOG2:0] level,
    output reg                 room
);
    localparam LIMIT = (1 << DEPTH_LOG2) - SPARE;

    reg  [DEPTH_LOG2:0]   write_pointer;
    reg  [DEPTH_LOG2:0]   read_pointer;
    reg  [DEPTH_LOG2:0]   read_pointer_next;
    reg  [DEPTH_LOG2:0]   read_pointer_after;
    reg  [DEPTH_LOG2:0]   count;
    reg                   readable;

    // Every flag and pointer is prepared for each push and pop combination,
    // so the pop of a reader reaches the RAM address and the flags through a
    // multiplexer only, and the pointers as an enable.
    wire [31:0]           count_wide  = {{(31 - DEPTH_LOG2){1'b0}}, count};
    wire [DEPTH_LOG2:0]   count_more  = count + {{DEPTH_LOG2{1'b0}}, 1'b1};
    wire [DEPTH_LOG2:0]   count_fewer = count - {{DEPTH_LOG2{1'b0}}, 1'b1};

    wire                  room_if_more  = count_wide + 1 <= LIMIT;
    wire                  room_if_same  = count_wide     <= LIMIT;
    wire                  room_if_fewer = count_wide     <= LIMIT + 1;
    wire                  readable_stay = read_pointer      != write_pointer;
    wire                  readable_pop  = read_pointer_next != write_pointer;

    // Storage
    // A block RAM is read every clock at the next read pointer, a
    // distributed RAM at the current one. An entry only counts as readable
    // one clock after its write, so a read never relies on same-address
    // behaviour across the two ports.
    generate
        if (BLOCK_RAM) begin : block
            (* no_rw_check *)
            reg [WIDTH-1:0] memory [0:(1 << DEPTH_LOG2) - 1];
            reg [WIDTH-1:0] read_data;

            wire [DEPTH_LOG2-1:0] read_next = pop ? read_pointer_next[DEPTH_LOG2-1:0] : read_pointer[DEPTH_LOG2-1:0];

            always @(posedge clk) begin
                if (push)
                    memory[write_pointer[DEPTH_LOG2-1:0]] <= push_data;
                read_data <= memory[read_next];
            end

            assign out_data = read_data;
        end else begin : distributed
            reg [WIDTH-1:0] memory [0:(1 << DEPTH_LOG2) - 1];

            always @(posedge clk)
                if (push)
                    memory[write_pointer[DEPTH_LOG2-1:0]] <= push_data;

            assign out_data = memory[read_pointer[DEPTH_LOG2-1:0]];
        end
    endgenerate

    // Pointers
    // room is set while at least SPARE entries are free, so a writer with
    // SPARE - 1 words in flight can decide from a register.
    always @(posedge clk or posedge reset)
        if (reset) begin
            write_pointer      <= {(DEPTH_LOG2 + 1){1'b0}};
            read_pointer       <= {(DEPTH_LOG2 + 1){1'b0}};
            read_pointer_next  <= {{DEPTH_LOG2{1'b0}}, 1'b1};
            read_pointer_after <= {{(DEPTH_LOG2 - 1){1'b0}}, 2'd2};
            count              <= {(DEPTH_LOG2 + 1){1'b0}};
            readable           <= 1'b0;
            room               <= 1'b0;
        end else begin
            if (push)
                write_pointer <= write_pointer + {{DEPTH_LOG2{1'b0}}, 1'b1};
            if (pop) begin
                read_pointer       <= read_pointer_next;
                read_pointer_next  <= read_pointer_after;
                read_pointer_after <= read_pointer_after + {{DEPTH_LOG2{1'b0}}, 1'b1};
            end
            readable           <= pop ? readable_pop : readable_stay;
            case ({push, pop})
                2'b10: begin
                    count <= count_more;
                    room  <= room_if_more;
                end
                2'b01: begin
                    count <= count_fewer;
                    room  <= room_if_fewer;
                end
                default:
                    room  <= room_if_same;
            endcase
        end

    assign out_valid = readable;
    assign level     = count;

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (pop && !out_valid)
            $display("ERROR %m: pop of an empty FIFO at %0t", $time);
        if (push && level[DEPTH_LOG2])
            $display("ERROR %m: push into a full FIFO at %0t", $time);
    end
`endif
endmodule

`default_nettype wire
