// ---------------------------------------------------------------------------
// mtd_seg_back_ram.v   simple dual-port RAM, optional write bypass
// ---------------------------------------------------------------------------
`default_nettype none

module mtd_seg_back_ram #(
    parameter WIDTH        = 32,
    parameter DEPTH        = 512,
    parameter ADDRESS_BITS = 9,
    parameter BYPASS       = 0
) (
    input  wire                    clk,

    input  wire                    write_enable,
    input  wire [ADDRESS_BITS-1:0] write_address,
    input  wire [WIDTH-1:0]        write_data,

    input  wire                    read_enable,
    input  wire [ADDRESS_BITS-1:0] read_address,
    output wire [WIDTH-1:0]        read_data
);
    // Same-address read and write in one clock is left undefined in the
    // array, so no collision logic is added; BYPASS returns the new word.
    (* no_rw_check *)
    reg  [WIDTH-1:0] memory [0:DEPTH-1];
    reg  [WIDTH-1:0] memory_data;

    always @(posedge clk) begin
        if (write_enable)
            memory[write_address] <= write_data;
        if (read_enable)
            memory_data <= memory[read_address];
    end

    generate
        if (BYPASS != 0) begin : write_bypass
            // A bypassed RAM is read every clock. The addresses are compared
            // a clock late, beside the array read, so the compare stays off
            // the address paths.
            reg                    write_taken;
            reg [ADDRESS_BITS-1:0] write_address_taken;
            reg [WIDTH-1:0]        write_data_taken;
            reg [ADDRESS_BITS-1:0] read_address_taken;

            always @(posedge clk) begin
                write_taken         <= write_enable;
                write_address_taken <= write_address;
                write_data_taken    <= write_data;
                read_address_taken  <= read_address;
            end

            assign read_data = write_taken && write_address_taken == read_address_taken ?
                               write_data_taken : memory_data;

`ifndef SYNTHESIS
            always @(posedge clk)
                if (!read_enable)
                    $display("ERROR %m: a bypassed RAM must be read every clock at %0t", $time);
`endif
        end else begin : no_bypass
            assign read_data = memory_data;

`ifndef SYNTHESIS
            always @(posedge clk)
                if (read_enable && write_enable && write_address == read_address)
                    $display("ERROR %m: read and write of address %0d in one clock at %0t",
                             read_address, $time);
`endif
        end
    endgenerate
endmodule

`default_nettype wire
