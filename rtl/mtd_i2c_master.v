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
    // A bit takes 320 clocks. SCL is low for 176 clocks and high for 144, so
    // both phases keep the fast-mode minimums of 1.3 us and 0.6 us at 125 MHz.
    // SDA rises for a stop 120 clocks after SCL is released, so the stop
    // setup time holds even with the 300 ns rise time that fast mode allows.

    localparam [8:0] CELL_END  = 9'd319;
    localparam [8:0] DATA_AT   = 9'd40;
    localparam [8:0] HIGH_AT   = 9'd176;
    localparam [8:0] SAMPLE_AT = 9'd248;
    localparam [8:0] START_AT  = 9'd160;
    localparam [8:0] STOP_AT   = 9'd296;

    localparam [2:0] STATE_IDLE    = 3'd0;
    localparam [2:0] STATE_START   = 3'd1;
    localparam [2:0] STATE_BYTE    = 3'd2;
    localparam [2:0] STATE_RELEASE = 3'd3;
    localparam [2:0] STATE_STOP    = 3'd4;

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

    reg        command_read;
    reg        command_wide;
    reg [6:0]  command_target;
    reg [15:0] command_register;
    reg [7:0]  command_data;

    always @(posedge clk)
        if (start && !busy) begin
            command_read     <= read;
            command_wide     <= wide_address;
            command_target   <= target;
            command_register <= register_address;
            command_data     <= write_byte;
        end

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

    wire cell_end     = tick == CELL_END;
    wire byte_end     = cell_end && bit_count == 4'd8;
    wire acknowledged = !received[0];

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

    always @(posedge clk or posedge reset)
        if (reset) begin
            state          <= STATE_IDLE;
            step           <= STEP_ADDRESS_WRITE;
            tick           <= 9'd0;
            bit_count      <= 4'd0;
            shift          <= 9'h1FF;
            received       <= 9'd0;
            done           <= 1'b0;
            no_acknowledge <= 1'b0;
            read_byte      <= 8'd0;
            scl_low        <= 1'b0;
            sda_low        <= 1'b0;
        end else begin
            done <= 1'b0;

            if (state == STATE_IDLE || cell_end)
                tick <= 9'd0;
            else
                tick <= tick + 9'd1;

            case (state)
                STATE_IDLE:
                    if (start) begin
                        state          <= STATE_START;
                        step           <= STEP_ADDRESS_WRITE;
                        bit_count      <= 4'd0;
                        no_acknowledge <= 1'b0;
                    end

                // Start or repeated start. SCL stays high for the whole
                // cell and SDA falls in its middle.
                STATE_START: begin
                    if (tick == START_AT)
                        sda_low <= 1'b1;
                    if (cell_end)
                        state <= STATE_BYTE;
                end

                // Eight bits and the acknowledge, MSB first. SDA changes
                // well after SCL falls and is sampled in the middle of the
                // high phase. The release cell before a repeated start
                // leaves SDA high.
                STATE_BYTE, STATE_RELEASE: begin
                    if (tick == 9'd0)
                        scl_low <= 1'b1;
                    if (tick == DATA_AT)
                        sda_low <= state == STATE_BYTE && !shift[8];
                    if (tick == HIGH_AT)
                        scl_low <= 1'b0;
                    if (tick == SAMPLE_AT)
                        received <= {received[7:0], sda};

                    if (state == STATE_BYTE && tick == 9'd0 && bit_count == 4'd0)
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

                // stop, then the bus is free
                STATE_STOP: begin
                    if (tick == 9'd0)
                        scl_low <= 1'b1;
                    if (tick == DATA_AT)
                        sda_low <= 1'b1;
                    if (tick == HIGH_AT)
                        scl_low <= 1'b0;
                    if (tick == STOP_AT)
                        sda_low <= 1'b0;
                    if (cell_end) begin
                        state <= STATE_IDLE;
                        done  <= 1'b1;
                    end
                end

                default:
                    state <= STATE_IDLE;
            endcase
        end

endmodule

`default_nettype wire
