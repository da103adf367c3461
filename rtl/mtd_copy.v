// ---------------------------------------------------------------------------
// mtd_copy.v   register copy that synthesis keeps apart
// ---------------------------------------------------------------------------
`default_nettype none

// Synthesis merges registers with the same input, so a copy of a control
// register that drives one part of a wide register is kept in a module of
// its own.
(* keep_hierarchy *)
module mtd_copy #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             reset,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);
    always @(posedge clk or posedge reset)
        if (reset)
            q <= {WIDTH{1'b0}};
        else
            q <= d;
endmodule

`default_nettype wire
