// ---------------------------------------------------------------------------
// mtd_i2c_master.v   I2C register master for sensor control
// ---------------------------------------------------------------------------
`default_nettype none

module mtd_i2c_master (
    input  wire        clk,
    input  wire        reset,

    // transaction
    input  wire        start,
    input  wire        read,
    input  wire        wide_address,
    input  wire [6:0]  target,
    input  wire [15:0] register_address,
    input  wire [7:0]  write_byte,
    output wire        busy,
    output reg         done,
    output reg         no_acknowledge,
    output reg  [7:0]  read_byte,

    // bus, open drain
    output reg         scl_low,
    output reg         sda_low,
    input  wire        sda_in
);

    // =======================================================================
    // Bit cell
    // =======================================================================
    // A bit takes 320 clocks. SCL is low for 204 clocks and high for 116,
    // so both phases keep the fast-mode minimums of 1.3 us and 0.6 us at
    // 125 MHz even with the 300 ns fall and rise that fast mode allows. The
    // stop and clear cells are longer. SDA rises for the stop 132 clocks
    // after SCL is released, and the bus then stays free for 175 clocks
    // before done, so no command can start the next transaction inside the
    // bus free time.

    localparam [8:0] CELL_END  = 9'd319;
    localparam [8:0] DATA_AT   = 9'd48;
    localparam [8:0] HIGH_AT   = 9'd204;
    localparam [8:0] SAMPLE_AT = 9'd248;
    localparam [8:0] START_AT  = 9'd160;
    localparam [8:0] STOP_AT   = 9'd336;
    localparam [8:0] STOP_END  = 9'd511;

    // eight bits and the acknowledge
    localparam [3:0] LAST_BIT = 4'd8;

    localparam STEP_ADDRESS_WRITE = 0;
    localparam STEP_REGISTER_HIGH = 1;
    localparam STEP_REGISTER_LOW  = 2;
    localparam STEP_WRITE_DATA    = 3;
    localparam STEP_ADDRESS_READ  = 4;
    localparam STEP_READ_DATA     = 5;

    // =======================================================================
    // SDA input synchronizer
    // =======================================================================

    wire sda;

    mtd_sync sda_sync (
        .clk   (clk),
        .reset (reset),
        .in    (sda_in),
        .out   (sda)
    );

    // =======================================================================
    // Command
    // =======================================================================
    // The command inputs are used as they stand, because the register file
    // holds them from the start pulse until done and refuses every write in
    // between.
    wire        command_read     = read;
    wire        command_wide     = wide_address;
    wire [6:0]  command_target   = target;
    wire [15:0] command_register = register_address;
    wire [7:0]  command_data     = write_byte;

    // =======================================================================
    // Sequencer
    // =======================================================================
    // The state and the step are one-hot. The bit count, the step and the
    // tick carry registered flags for the values that the transitions
    // decode, so every transition decodes a few registers.

    reg        in_idle;
    reg        in_start;
    reg        in_byte;
    reg        in_release;
    reg        in_stop;
    reg        in_settle;
    reg        in_clear;
    reg  [5:0] step;
    reg        step_final;
    reg        step_turn;
    reg  [8:0] tick;
    reg  [3:0] bit_count;
    reg        first_bit;
    reg        last_bit;
    reg        byte_done;
    reg  [8:0] shift;
    reg        shift_load;
    reg  [7:0] step_byte;
    reg  [8:0] received;
    reg  [5:0] next_step;
    reg        waiting;

    // Tick compares
    // Each compare is registered from the tick of the clock before. A
    // compared value other than zero is never the value at which the tick
    // clears, so the compare of the tick before the increment equals the
    // compare of the tick itself at every clock.
    reg  at_zero;
    reg  at_start;
    reg  at_data;
    reg  at_high;
    reg  at_sample;
    reg  at_stop;
    reg  before_end;
    reg  cell_end;
    reg  stop_end;

    wire tick_clear = in_idle || ((in_stop || in_clear) ? stop_end : cell_end);

    always @(posedge clk or posedge reset)
        if (reset) begin
            at_zero    <= 1'b1;
            at_start   <= 1'b0;
            at_data    <= 1'b0;
            at_high    <= 1'b0;
            at_sample  <= 1'b0;
            at_stop    <= 1'b0;
            before_end <= 1'b0;
            cell_end   <= 1'b0;
            stop_end   <= 1'b0;
        end else begin
            at_zero    <= tick_clear;
            at_start   <= tick == START_AT - 9'd1;
            at_data    <= tick == DATA_AT - 9'd1;
            at_high    <= tick == HIGH_AT - 9'd1;
            at_sample  <= tick == SAMPLE_AT - 9'd1;
            at_stop    <= tick == STOP_AT - 9'd1;
            before_end <= tick == CELL_END - 9'd2;
            cell_end   <= tick == CELL_END - 9'd1;
            stop_end   <= tick == STOP_END - 9'd1;
        end

    wire acknowledged = !received[0];
    wire launch       = start || waiting;

    assign busy = !in_idle;

    // step after each byte
    always @(*) begin
        next_step = 6'd0;
        next_step[STEP_REGISTER_HIGH] = step[STEP_ADDRESS_WRITE] && command_wide;
        next_step[STEP_REGISTER_LOW]  = (step[STEP_ADDRESS_WRITE] && !command_wide) || step[STEP_REGISTER_HIGH];
        next_step[STEP_WRITE_DATA]    = step[STEP_REGISTER_LOW] && !command_read;
        next_step[STEP_ADDRESS_READ]  = step[STEP_REGISTER_LOW] && command_read;
        next_step[STEP_READ_DATA]     = step[STEP_WRITE_DATA] || step[STEP_ADDRESS_READ] || step[STEP_READ_DATA];
    end

    // transitions
    // A byte is done at the end of its last bit cell. The step flags name
    // the bytes after which the transaction stops and the one after which
    // it turns to the read address.
    wire clear_end     = in_clear && stop_end && sda;
    wire begin_waiting = clear_end && launch;
    wire begin_frame   = (in_idle && start) || begin_waiting;
    wire byte_stop     = byte_done && (step_final || !acknowledged);
    wire advance       = byte_done && !step_final && acknowledged;
    wire to_release    = advance && step_turn;
    wire frame_end     = in_stop && stop_end;
    wire bit_clear     = frame_end || byte_done || (in_settle && cell_end);
    wire bit_step      = in_byte && cell_end && !last_bit;
    wire on_bus        = in_byte || in_release || in_stop || in_clear;

    // A reset can cut a transaction while a target drives SDA low, so the
    // master leaves every reset through a bus clear: one cell with both
    // lines released, then clear cells until SDA reads high at the end of
    // one. A clear cell has the events of a stop cell, so a target that
    // lets SDA go is stopped in the same SCL high phase. An SCL pulse
    // between a high sample and the stop would clock a transmitting target
    // on to its next bit, which can hold SDA low through the stop. A target
    // that never lets go keeps the master in the clear, and a command that
    // arrives meanwhile waits with it.
    always @(posedge clk or posedge reset)
        if (reset) begin
            in_idle        <= 1'b0;
            in_start       <= 1'b0;
            in_byte        <= 1'b0;
            in_release     <= 1'b0;
            in_stop        <= 1'b0;
            in_settle      <= 1'b1;
            in_clear       <= 1'b0;
            step           <= 6'd1 << STEP_ADDRESS_WRITE;
            step_final     <= 1'b0;
            step_turn      <= 1'b0;
            tick           <= 9'd0;
            bit_count      <= 4'd0;
            first_bit      <= 1'b1;
            last_bit       <= 1'b0;
            byte_done      <= 1'b0;
            shift          <= 9'h1FF;
            shift_load     <= 1'b0;
            received       <= 9'd0;
            waiting        <= 1'b0;
            done           <= 1'b0;
            no_acknowledge <= 1'b0;
            read_byte      <= 8'd0;
            scl_low        <= 1'b0;
            sda_low        <= 1'b0;
        end else begin
            tick <= tick_clear ? 9'd0 : tick + 9'd1;

            // state
            // Start or repeated start, then bytes of eight bits and the
            // acknowledge, a release cell before a repeated start, and the
            // stop with the bus free time. A new start cell can follow the
            // stop cell or the last clear cell at once.
            in_idle    <= (in_idle && !start) || frame_end || (clear_end && !launch);
            in_start   <= begin_frame || (in_release && cell_end) || (in_start && !cell_end);
            in_byte    <= (in_start && cell_end) || (in_byte && !byte_stop && !to_release);
            in_release <= to_release || (in_release && !cell_end);
            in_stop    <= byte_stop || (in_stop && !stop_end);
            in_settle  <= in_settle && !cell_end;
            in_clear   <= (in_settle && cell_end) || (in_clear && !clear_end);

            // The step and the bit count return to the first byte at the end
            // of every stop cell, ahead of the next start.
            if (frame_end) begin
                step       <= 6'd1 << STEP_ADDRESS_WRITE;
                step_final <= 1'b0;
                step_turn  <= 1'b0;
            end else if (advance) begin
                step       <= next_step;
                step_final <= next_step[STEP_WRITE_DATA] || next_step[STEP_READ_DATA];
                step_turn  <= next_step[STEP_REGISTER_LOW] && command_read;
            end

            // bit count and its flags
            // The tick before the end of a bit cell is not a clear, so the
            // state and the bit count hold into the cell end.
            if (bit_clear) begin
                bit_count <= 4'd0;
                first_bit <= 1'b1;
                last_bit  <= 1'b0;
            end else if (bit_step) begin
                bit_count <= bit_count + 4'd1;
                first_bit <= bit_count == 4'd15;
                last_bit  <= bit_count == LAST_BIT - 4'd1;
            end

            byte_done <= in_byte && last_bit && before_end;

            // transaction
            done <= frame_end;

            if (begin_waiting)
                waiting <= 1'b0;
            else if (start && !in_idle)
                waiting <= 1'b1;

            if (begin_frame)
                no_acknowledge <= 1'b0;
            else if (byte_done && !step[STEP_READ_DATA] && !acknowledged)
                no_acknowledge <= 1'b1;

            if (byte_done && step[STEP_READ_DATA])
                read_byte <= received[8:1];

            // bus lines
            // SCL stays high for the whole start cell and SDA falls in its
            // middle. In a byte SDA changes well after SCL falls and is
            // sampled in the high phase, and the release cell leaves SDA
            // high.
            if (on_bus && at_zero)
                scl_low <= 1'b1;
            if (on_bus && at_high)
                scl_low <= 1'b0;

            if (in_start && at_start)
                sda_low <= 1'b1;
            if ((in_byte || in_release) && at_data)
                sda_low <= in_byte && !shift[8];
            if ((in_stop || in_clear) && at_data)
                sda_low <= 1'b1;
            if ((in_stop || in_clear) && at_stop)
                sda_low <= 1'b0;

            if ((in_byte || in_release) && at_sample)
                received <= {received[7:0], sda};

            // The byte is loaded one clock into its first bit cell, from the
            // byte of the step registered in the clock before. Its first bit
            // is read at at_data, and the step changes only at a cell end.
            shift_load <= in_byte && at_zero && first_bit;
            if (shift_load)
                shift <= {step_byte, 1'b1};
            else if ((in_byte || in_release) && cell_end)
                shift <= {shift[7:0], 1'b1};
        end

    // byte sent in each step; a read byte leaves SDA released
    always @(posedge clk)
        step_byte <= ({8{step[STEP_ADDRESS_WRITE]}} & {command_target, 1'b0})
                   | ({8{step[STEP_REGISTER_HIGH]}} & command_register[15:8])
                   | ({8{step[STEP_REGISTER_LOW]}}  & command_register[7:0])
                   | ({8{step[STEP_WRITE_DATA]}}    & command_data)
                   | ({8{step[STEP_ADDRESS_READ]}}  & {command_target, 1'b1})
                   | ({8{step[STEP_READ_DATA]}}     & 8'hFF);

endmodule

`default_nettype wire
