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
    // stop cell is longer. SDA rises for the stop 132 clocks after SCL is
    // released, and the bus then stays free for 175 clocks before done, so
    // no command can start the next transaction inside the bus free time.

    localparam [8:0] CELL_END  = 9'd319;
    localparam [8:0] DATA_AT   = 9'd48;
    localparam [8:0] HIGH_AT   = 9'd204;
    localparam [8:0] SAMPLE_AT = 9'd248;
    localparam [8:0] START_AT  = 9'd160;
    localparam [8:0] STOP_AT   = 9'd336;
    localparam [8:0] STOP_END  = 9'd511;

    localparam [3:0] CLEAR_CLOCKS = 4'd9;

    localparam [2:0] STATE_IDLE    = 3'd0;
    localparam [2:0] STATE_START   = 3'd1;
    localparam [2:0] STATE_BYTE    = 3'd2;
    localparam [2:0] STATE_RELEASE = 3'd3;
    localparam [2:0] STATE_STOP    = 3'd4;
    localparam [2:0] STATE_SETTLE  = 3'd5;
    localparam [2:0] STATE_CLEAR   = 3'd6;

    localparam [2:0] STEP_ADDRESS_WRITE = 3'd0;
    localparam [2:0] STEP_REGISTER_HIGH = 3'd1;
    localparam [2:0] STEP_REGISTER_LOW  = 3'd2;
    localparam [2:0] STEP_WRITE_DATA    = 3'd3;
    localparam [2:0] STEP_ADDRESS_READ  = 3'd4;
    localparam [2:0] STEP_READ_DATA     = 3'd5;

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

    reg  [2:0] state;
    reg  [2:0] step;
    reg  [8:0] tick;
    reg  [3:0] bit_count;
    reg  [8:0] shift;
    reg  [8:0] received;
    reg  [7:0] step_byte;
    reg  [2:0] next_step;
    reg        transaction;
    reg        waiting;

    // Tick compares
    // Each compare of the tick is a register loaded from the tick's next
    // value, so it equals the compare of the tick itself at every clock and
    // the sequencer decodes registers and not the counter.
    reg  at_zero;
    reg  at_start;
    reg  at_data;
    reg  at_high;
    reg  at_sample;
    reg  at_stop;
    reg  cell_end;
    reg  stop_end;

    wire       tick_clear = state == STATE_IDLE || (state == STATE_STOP ? stop_end : cell_end);
    wire [8:0] tick_next  = tick_clear ? 9'd0 : tick + 9'd1;

    always @(posedge clk or posedge reset)
        if (reset) begin
            at_zero   <= 1'b1;
            at_start  <= 1'b0;
            at_data   <= 1'b0;
            at_high   <= 1'b0;
            at_sample <= 1'b0;
            at_stop   <= 1'b0;
            cell_end  <= 1'b0;
            stop_end  <= 1'b0;
        end else begin
            at_zero   <= tick_next == 9'd0;
            at_start  <= tick_next == START_AT;
            at_data   <= tick_next == DATA_AT;
            at_high   <= tick_next == HIGH_AT;
            at_sample <= tick_next == SAMPLE_AT;
            at_stop   <= tick_next == STOP_AT;
            cell_end  <= tick_next == CELL_END;
            stop_end  <= tick_next == STOP_END;
        end

    wire byte_end     = cell_end && bit_count == 4'd8;
    wire acknowledged = !received[0];
    wire sda_high     = received[0];
    wire launch       = start || waiting;

    assign busy = state != STATE_IDLE;

    // byte sent in each step; a read byte leaves SDA released
    always @(*)
        case (step)
            STEP_ADDRESS_WRITE: step_byte = {command_target, 1'b0};
            STEP_REGISTER_HIGH: step_byte = command_register[15:8];
            STEP_REGISTER_LOW:  step_byte = command_register[7:0];
            STEP_WRITE_DATA:    step_byte = command_data;
            STEP_ADDRESS_READ:  step_byte = {command_target, 1'b1};
            default:            step_byte = 8'hFF;
        endcase

    always @(*)
        case (step)
            STEP_ADDRESS_WRITE: next_step = command_wide ? STEP_REGISTER_HIGH : STEP_REGISTER_LOW;
            STEP_REGISTER_HIGH: next_step = STEP_REGISTER_LOW;
            STEP_REGISTER_LOW:  next_step = command_read ? STEP_ADDRESS_READ : STEP_WRITE_DATA;
            default:            next_step = STEP_READ_DATA;
        endcase

    // A reset can cut a transaction while a target drives SDA low, so the
    // master leaves every reset through a bus clear: one cell with both
    // lines released, then up to nine SCL pulses until SDA reads high, then
    // a stop. A command that arrives meanwhile waits for the stop cell to
    // end.
    always @(posedge clk or posedge reset)
        if (reset) begin
            state          <= STATE_SETTLE;
            step           <= STEP_ADDRESS_WRITE;
            tick           <= 9'd0;
            bit_count      <= 4'd0;
            shift          <= 9'h1FF;
            received       <= 9'd0;
            transaction    <= 1'b0;
            waiting        <= 1'b0;
            done           <= 1'b0;
            no_acknowledge <= 1'b0;
            read_byte      <= 8'd0;
            scl_low        <= 1'b0;
            sda_low        <= 1'b0;
        end else begin
            done <= 1'b0;

            tick <= tick_next;

            if (start && state != STATE_IDLE)
                waiting <= 1'b1;

            case (state)
                STATE_IDLE:
                    if (start) begin
                        state          <= STATE_START;
                        step           <= STEP_ADDRESS_WRITE;
                        bit_count      <= 4'd0;
                        no_acknowledge <= 1'b0;
                        transaction    <= 1'b1;
                    end

                // Start or repeated start. SCL stays high for the whole
                // cell and SDA falls in its middle.
                STATE_START: begin
                    if (at_start)
                        sda_low <= 1'b1;
                    if (cell_end)
                        state <= STATE_BYTE;
                end

                // Eight bits and the acknowledge, MSB first. SDA changes
                // well after SCL falls and is sampled in the high phase.
                // The release cell before a repeated start leaves SDA high.
                STATE_BYTE, STATE_RELEASE: begin
                    if (at_zero)
                        scl_low <= 1'b1;
                    if (at_data)
                        sda_low <= state == STATE_BYTE && !shift[8];
                    if (at_high)
                        scl_low <= 1'b0;
                    if (at_sample)
                        received <= {received[7:0], sda};

                    if (state == STATE_BYTE && at_zero && bit_count == 4'd0)
                        shift <= {step_byte, 1'b1};
                    else if (cell_end)
                        shift <= {shift[7:0], 1'b1};

                    if (state == STATE_RELEASE) begin
                        if (cell_end)
                            state <= STATE_START;
                    end else if (byte_end) begin
                        bit_count <= 4'd0;
                        if (step == STEP_READ_DATA) begin
                            read_byte <= received[8:1];
                            state     <= STATE_STOP;
                        end else if (!acknowledged) begin
                            no_acknowledge <= 1'b1;
                            state          <= STATE_STOP;
                        end else if (step == STEP_WRITE_DATA) begin
                            state <= STATE_STOP;
                        end else begin
                            step <= next_step;
                            if (next_step == STEP_ADDRESS_READ)
                                state <= STATE_RELEASE;
                        end
                    end else if (cell_end) begin
                        bit_count <= bit_count + 4'd1;
                    end
                end

                // Stop, then the bus free time. The next start cell can
                // follow at once, so the free time is kept inside this cell.
                STATE_STOP: begin
                    if (at_zero)
                        scl_low <= 1'b1;
                    if (at_data)
                        sda_low <= 1'b1;
                    if (at_high)
                        scl_low <= 1'b0;
                    if (at_stop)
                        sda_low <= 1'b0;
                    if (stop_end) begin
                        done        <= transaction;
                        transaction <= 1'b0;
                        state       <= STATE_IDLE;
                        if (launch && !transaction) begin
                            state          <= STATE_START;
                            step           <= STEP_ADDRESS_WRITE;
                            bit_count      <= 4'd0;
                            no_acknowledge <= 1'b0;
                            transaction    <= 1'b1;
                            waiting        <= 1'b0;
                        end
                    end
                end

                // bus clear after a reset, both lines released first
                STATE_SETTLE: begin
                    if (at_sample)
                        received <= {received[7:0], sda};
                    if (cell_end) begin
                        bit_count <= 4'd0;
                        state     <= sda_high ? STATE_STOP : STATE_CLEAR;
                    end
                end

                STATE_CLEAR: begin
                    if (at_zero)
                        scl_low <= 1'b1;
                    if (at_high)
                        scl_low <= 1'b0;
                    if (at_sample)
                        received <= {received[7:0], sda};
                    if (cell_end) begin
                        bit_count <= bit_count + 4'd1;
                        if (sda_high || bit_count == CLEAR_CLOCKS - 4'd1)
                            state <= STATE_STOP;
                    end
                end

                default:
                    state <= STATE_IDLE;
            endcase
        end

endmodule

`default_nettype wire
