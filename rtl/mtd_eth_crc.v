// ---------------------------------------------------------------------------
// mtd_eth_crc.v   Ethernet CRC-32, one byte a clock
// ---------------------------------------------------------------------------
`default_nettype none

module mtd_eth_crc (
    input  wire [31:0] crc,
    input  wire [7:0]  data,
    output wire [31:0] next
);

    // Reflected form, least significant bit of the byte first
    function [31:0] crc_byte(input [31:0] value, input [7:0] octet);
        integer  i;
        reg [31:0] state;
        begin
            state = value;
            for (i = 0; i < 8; i = i + 1)
                state = {1'b0, state[31:1]} ^ ((state[0] ^ octet[i]) ? 32'hEDB88320 : 32'h0);
            crc_byte = state;
        end
    endfunction

    assign next = crc_byte(crc, data);

endmodule

`default_nettype wire
