// ---------------------------------------------------------------------------
// mtd_mdio_master.v   clause 22 MDIO master for the PHY
// ---------------------------------------------------------------------------
`default_nettype none

module mtd_mdio_master (
    input  wire        clk,
    input  wire        reset,

    // frame
    input  wire        start,
    input  wire        read,
    input  wire [4:0]  phy_address,
    input  wire [4:0]  register_address,
    input  wire [15:0] write_data,
    output wire        busy,
    output reg         done,
    output reg  [15:0] read_data,

    // pins
    output reg         mdc,
    output reg         mdio_out,
    output reg         mdio_enable,
    input  wire        mdio_in
);

    // =======================================================================
    // Bit timing
    // =======================================================================
    // MDC has a period of 64 clocks, low in the first half of each bit and
    // high in the second. MDIO changes one clock after MDC falls and read
    // data is taken at the rising edge.

    localparam [5:0] CHANGE_AT = 6'd1;
    localparam [5:0] RISE_AT   = 6'd32;
    localparam [5:0] BIT_END   = 6'd63;

    // =======================================================================
    // MDIO input synchronizer
    // =======================================================================
    // The PHY drives read data within 300 ns of a rising edge, so the value
    // at the next rising edge has settled 200 ns before it, far longer than
    // the synchronizer delay.

    wire mdio;

    mtd_sync mdio_sync (
        .clk   (clk),
        .reset (reset),
        .in    (mdio_in),
        .out   (mdio)
    );

    // =======================================================================
    // Frame
    // =======================================================================
    // Preamble of 32 ones, start 01, operation, PHY and register address,
    // turnaround and data, 64 bits in all. In a read the master releases
    // MDIO from the turnaround to the end.

    reg         active;
    reg         frame_read;
    reg  [5:0]  tick;
    reg  [5:0]  bit_index;
    reg  [31:0] frame;
    reg  [15:0] shift_in;

    // Tick and bit compares
    // Each compare is registered from the count of the clock before, so it
    // equals the compare of the count itself at every clock of a frame.
    reg         at_change;
    reg         at_rise;
    reg         bit_end;
    reg         in_data;
    reg         last_bit;

    wire released = frame_read && in_data;

    assign busy = active;

    always @(posedge clk or posedge reset)
        if (reset) begin
            at_change <= 1'b0;
            at_rise   <= 1'b0;
            bit_end   <= 1'b0;
            in_data   <= 1'b0;
            last_bit  <= 1'b0;
        end else begin
            at_change <= active && tick == CHANGE_AT - 6'd1;
            at_rise   <= active && tick == RISE_AT - 6'd1;
            bit_end   <= active && tick == BIT_END - 6'd1;

            if (!active) begin
                in_data  <= 1'b0;
                last_bit <= 1'b0;
            end else if (bit_end) begin
                in_data  <= bit_index >= 6'd45 && bit_index != 6'd63;
                last_bit <= bit_index == 6'd62;
            end
        end

    always @(posedge clk or posedge reset)
        if (reset) begin
            active      <= 1'b0;
            frame_read  <= 1'b0;
            tick        <= 6'd0;
            bit_index   <= 6'd0;
            frame       <= 32'd0;
            shift_in    <= 16'd0;
            done        <= 1'b0;
            read_data   <= 16'd0;
            mdc         <= 1'b0;
            mdio_out    <= 1'b1;
            mdio_enable <= 1'b0;
        end else begin
            done <= 1'b0;

            if (!active) begin
                tick      <= 6'd0;
                bit_index <= 6'd0;
                if (start) begin
                    active     <= 1'b1;
                    frame_read <= read;
                    frame      <= {2'b01, read ? 2'b10 : 2'b01, phy_address, register_address,
                                   read ? 2'b11 : 2'b10, read ? 16'hFFFF : write_data};
                end
            end else begin
                tick <= tick + 6'd1;

                // MDIO after the falling edge; the preamble is the first
                // 32 bits and the frame word the rest
                if (at_change) begin
                    mdio_enable <= !released;
                    if (!bit_index[5])
                        mdio_out <= 1'b1;
                    else begin
                        mdio_out <= frame[31];
                        frame    <= {frame[30:0], 1'b1};
                    end
                end

                if (at_rise) begin
                    mdc      <= 1'b1;
                    shift_in <= {shift_in[14:0], mdio};
                end

                if (bit_end) begin
                    mdc       <= 1'b0;
                    bit_index <= bit_index + 6'd1;
                    if (last_bit) begin
                        active      <= 1'b0;
                        done        <= 1'b1;
                        mdio_enable <= 1'b0;
                        mdio_out    <= 1'b1;
                        if (frame_read)
                            read_data <= shift_in;
                    end
                end
            end
        end

endmodule

`default_nettype wire
