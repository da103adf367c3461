// ---------------------------------------------------------------------------
// mtd_seg_front_cache.v   strip cache of one reference frame
// ---------------------------------------------------------------------------
`default_nettype none

module mtd_seg_front_cache (
    input  wire        clk,

    // Fill, one word of a 64-pixel strip row a clock
    input  wire        write_valid,
    input  wire [4:0]  write_strip,
    input  wire [10:0] write_row,
    input  wire [3:0]  write_word,
    input  wire [31:0] write_data,

    // Ring slot allocations, seen by the eviction check only
    input  wire        allocate_valid,
    input  wire [4:0]  allocate_strip,
    input  wire [10:0] allocate_row,

    // Read of the 2 x 2 source pixels at (column, row), inputs registered
    input  wire        read_valid,
    input  wire [10:0] read_column,
    input  wire [10:0] read_row,

    output reg  [7:0]  pixel_even_even,
    output reg  [7:0]  pixel_even_odd,
    output reg  [7:0]  pixel_odd_even,
    output reg  [7:0]  pixel_odd_odd
);
    // ======================================================================
    // Bank layout
    // ======================================================================
    // Four banks by source row parity and column parity, each entry the two
    // pixels of one parity in a word. The 2 x 2 source pixels are one of each
    // parity pair, so every bank gives exactly one of them and no pixel is
    // steered. The pixels leave by parity, and the caller swaps the
    // interpolation weights instead. A bank address is the ring slot's upper
    // two bits, the strip and the word.
    wire [10:0] write_address = {write_row[2:1], write_strip, write_word};

    wire [10:1] even_column   = read_column[10:1] + {9'd0, read_column[0]};
    wire [1:0]  even_row_slot = read_row[2:1] + {1'b0, read_row[0]};
    wire [1:0]  odd_row_slot  = read_row[2:1];

    // ======================================================================
    // Banks
    // ======================================================================
    wire [15:0] bank_data [0:3];

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : banks
            (* no_rw_check *)
            reg  [15:0] memory [0:2047];
            reg  [15:0] read_data;
            wire [10:0] read_address = {bank[1] ? odd_row_slot : even_row_slot,
                                        bank[0] ? read_column[10:2] : even_column[10:2]};

            always @(posedge clk) begin
                if (write_valid && write_row[0] == bank[1])
                    memory[write_address] <= {write_data[8 * bank[0] + 16 +: 8], write_data[8 * bank[0] +: 8]};
                read_data <= memory[read_address];
            end

            assign bank_data[bank] = read_data;
        end
    endgenerate

    // ======================================================================
    // Half selection
    // ======================================================================
    // The RAM output goes straight into registers, because the block RAM has
    // no output register here and its clock-to-output is long.
    reg        even_half_1, even_half_2;
    reg        odd_half_1, odd_half_2;
    reg [15:0] even_even_2, even_odd_2, odd_even_2, odd_odd_2;

    always @(posedge clk) begin
        even_half_1 <= even_column[1];
        odd_half_1  <= read_column[1];

        even_half_2 <= even_half_1;
        odd_half_2  <= odd_half_1;
        even_even_2 <= bank_data[0];
        even_odd_2  <= bank_data[1];
        odd_even_2  <= bank_data[2];
        odd_odd_2   <= bank_data[3];
    end

    always @(posedge clk) begin
        pixel_even_even <= even_half_2 ? even_even_2[15:8] : even_even_2[7:0];
        pixel_even_odd  <= odd_half_2  ? even_odd_2[15:8]  : even_odd_2[7:0];
        pixel_odd_even  <= even_half_2 ? odd_even_2[15:8]  : odd_even_2[7:0];
        pixel_odd_odd   <= odd_half_2  ? odd_odd_2[15:8]   : odd_odd_2[7:0];
    end

`ifndef SYNTHESIS
    // ======================================================================
    // Eviction check
    // ======================================================================
    // Fires when a pixel is read from a ring slot that was reallocated or
    // whose burst has not fully arrived.
    reg [11:0] allocated [0:255];
    reg [11:0] filled    [0:255];
    integer    slot;

    initial
        for (slot = 0; slot < 256; slot = slot + 1) begin
            allocated[slot] = 12'hFFF;
            filled[slot]    = 12'hFFF;
        end

    task check_slot(input [4:0] strip, input [10:0] source_row);
        begin
            if (allocated[{strip, source_row[2:0]}] != {1'b0, source_row} || filled[{strip, source_row[2:0]}] != {1'b0, source_row})
                $display("ERROR %m: read of strip %0d row %0d, slot holds %0d, filled %0d, at %0t",
                         strip, source_row, allocated[{strip, source_row[2:0]}], filled[{strip, source_row[2:0]}], $time);
        end
    endtask

    wire [4:0]  right_strip  = read_column[10:6] + {4'd0, &read_column[5:0]};
    wire [10:0] lower_row    = read_row + 11'd1;

    always @(posedge clk) begin
        if (allocate_valid)
            allocated[{allocate_strip, allocate_row[2:0]}] <= {1'b0, allocate_row};
        if (write_valid && write_word == 4'd15)
            filled[{write_strip, write_row[2:0]}] <= {1'b0, write_row};
        if (read_valid) begin
            check_slot(read_column[10:6],  read_row);
            check_slot(right_strip,        read_row);
            check_slot(read_column[10:6],  lower_row);
            check_slot(right_strip,        lower_row);
        end
    end
`endif
endmodule

`default_nettype wire
