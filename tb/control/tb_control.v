// ---------------------------------------------------------------------------
// tb_control.v   I2C and MDIO masters against target models
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`default_nettype none

module tb_control;

    // =======================================================================
    // Clock, reset and checks
    // =======================================================================

    reg clk   = 1'b0;
    reg reset = 1'b1;

    always #4 clk = !clk;

    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*96-1:0] text);
        if (condition)
            passed = passed + 1;
        else begin
            failed = failed + 1;
            $display("FAIL: %0s at %0t", text, $time);
        end
    endtask

    // =======================================================================
    // I2C master and bus
    // =======================================================================

    reg         i2c_start = 1'b0;
    reg         i2c_read = 1'b0;
    reg         i2c_wide = 1'b0;
    reg  [6:0]  i2c_target = 7'd0;
    reg  [15:0] i2c_register = 16'd0;
    reg  [7:0]  i2c_write_byte = 8'd0;
    wire        i2c_busy;
    wire        i2c_done;
    wire        i2c_no_acknowledge;
    wire [7:0]  i2c_read_byte;
    wire        scl_low;
    wire        sda_low;

    tri1 scl;
    tri1 sda;

    assign scl = scl_low ? 1'b0 : 1'bz;
    assign sda = sda_low ? 1'b0 : 1'bz;

    mtd_i2c_master i2c (
        .clk              (clk),
        .reset            (reset),
        .start            (i2c_start),
        .read             (i2c_read),
        .wide_address     (i2c_wide),
        .target           (i2c_target),
        .register_address (i2c_register),
        .write_byte       (i2c_write_byte),
        .busy             (i2c_busy),
        .done             (i2c_done),
        .no_acknowledge   (i2c_no_acknowledge),
        .read_byte        (i2c_read_byte),
        .scl_low          (scl_low),
        .sda_low          (sda_low),
        .sda_in           (sda)
    );

    // =======================================================================
    // I2C target model
    // =======================================================================
    // Answers address 0x3C. It takes one or two register address bytes, as
    // target_wide says, then stores written bytes or returns bytes from the
    // register pointer. It drives SDA low 300 ns after SCL falls. It sees
    // only the bus, so a reset of the master leaves it where it was inside
    // its byte, and only a START or a STOP returns it to idle.

    localparam [6:0] TARGET = 7'h3C;

    reg         target_wide = 1'b0;
    reg  [7:0]  memory [0:1023];
    reg         target_drive = 1'b0;
    integer     target_bits;
    reg  [7:0]  target_byte;
    integer     target_bytes;
    reg         target_selected;
    reg         target_reading;
    reg  [15:0] target_pointer;
    reg  [7:0]  target_out;
    reg         master_acknowledged;
    reg         target_in_frame = 1'b0;
    reg         target_stuck = 1'b0;
    integer     starts_seen = 0;
    integer     scl_rises = 0;
    integer     stops_seen = 0;
    integer     bits_since_start = 0;
    integer     bits_at_stop = 0;

    assign sda = target_drive ? 1'b0 : 1'bz;

    // a second target that never lets go of SDA
    assign sda = target_stuck ? 1'b0 : 1'bz;

    // start and stop
    always @(negedge sda)
        if (scl === 1'b1) begin
            starts_seen     = starts_seen + 1;
            target_in_frame = 1'b1;
            target_bits     = 0;
            target_bytes    = 0;
            target_selected = 1'b0;
            target_reading  = 1'b0;
            target_drive    <= 1'b0;
            bits_since_start = 0;
        end

    always @(posedge sda)
        if (scl === 1'b1) begin
            stops_seen      = stops_seen + 1;
            bits_at_stop    = bits_since_start;
            target_in_frame = 1'b0;
            target_selected = 1'b0;
            target_reading  = 1'b0;
            target_drive    <= 1'b0;
        end

    // bits at the rising edge of SCL
    always @(posedge scl) begin
        scl_rises = scl_rises + 1;
        bits_since_start = bits_since_start + 1;
        if (target_bits < 8)
            target_byte = {target_byte[6:0], sda === 1'b1};
        else
            master_acknowledged = sda === 1'b0;
        target_bits = target_bits + 1;
    end

    // acknowledge and read data after the falling edge
    always @(negedge scl) begin
        if (target_bits == 8) begin
            if (target_bytes == 0) begin
                target_selected = target_byte[7:1] == TARGET;
                target_reading  = target_byte[0];
                if (target_selected)
                    #300 target_drive <= 1'b1;
            end else if (target_selected && target_reading) begin
                #300 target_drive <= 1'b0;
            end else if (target_selected && !target_reading) begin
                if (target_bytes == 1 && target_wide)
                    target_pointer[15:8] = target_byte;
                else if (target_bytes == 1)
                    target_pointer = {8'd0, target_byte};
                else if (target_bytes == 2 && target_wide)
                    target_pointer[7:0] = target_byte;
                else begin
                    memory[target_pointer[9:0]] = target_byte;
                    target_pointer = target_pointer + 16'd1;
                end
                #300 target_drive <= 1'b1;
            end
        end else if (target_bits == 9) begin
            target_bits  = 0;
            target_bytes = target_bytes + 1;
            #300 target_drive <= 1'b0;
            // after the address, or after a byte that the master acknowledged
            if (target_selected && target_reading && (target_bytes == 1 || master_acknowledged)) begin
                target_out = memory[target_pointer[9:0]];
                target_pointer = target_pointer + 16'd1;
                #1 target_drive <= !target_out[7];
            end
        end else if (target_selected && target_reading && target_bytes > 0 && target_bits < 8) begin
            #300 target_drive <= !target_out[7 - target_bits];
        end
    end

    // =======================================================================
    // Bus timing monitor
    // =======================================================================
    // Fast-mode limits: SCL low 1.3 us and high 0.6 us, start hold and setup
    // 0.6 us, stop setup 0.6 us, bus free 1.3 us and data setup 100 ns. The
    // edges here are ideal, so each limit is raised by the 300 ns that a
    // rise or fall may take on the bus. SDA may change while SCL is high
    // only as a start or a stop.

    localparam real EDGE = 300.0;

    realtime scl_fell = 0.0;
    realtime scl_rose = 0.0;
    realtime sda_changed = 0.0;
    realtime stop_time = -10000.0;
    realtime start_time = 0.0;
    realtime bus_free_min = 1.0e9;
    reg      sda_before = 1'b1;
    integer  timing_errors = 0;
    reg      monitor = 1'b0;

    always @(negedge scl) begin
        if ($realtime - scl_rose < 600.0 + EDGE && scl_rose > 0.0) begin
            timing_errors = timing_errors + monitor;
            if (monitor) $display("FAIL: SCL high for %0.1f ns at %0t", $realtime - scl_rose, $time);
        end
        if ($realtime - start_time < 600.0 + EDGE && start_time > scl_rose) begin
            timing_errors = timing_errors + monitor;
            if (monitor) $display("FAIL: start hold %0.1f ns at %0t", $realtime - start_time, $time);
        end
        scl_fell = $realtime;
    end

    always @(posedge scl) begin
        if ($realtime - scl_fell < 1300.0 + EDGE && scl_fell > 0.0) begin
            timing_errors = timing_errors + monitor;
            if (monitor) $display("FAIL: SCL low for %0.1f ns at %0t", $realtime - scl_fell, $time);
        end
        if ($realtime - sda_changed < 100.0 + EDGE) begin
            timing_errors = timing_errors + monitor;
            if (monitor) $display("FAIL: data setup %0.1f ns at %0t", $realtime - sda_changed, $time);
        end
        scl_rose = $realtime;
    end

    always @(sda) begin
        if (scl === 1'b1 && sda === 1'b0) begin
            if ($realtime - scl_rose < 600.0 + EDGE) begin
                timing_errors = timing_errors + monitor;
                if (monitor) $display("FAIL: start setup %0.1f ns at %0t", $realtime - scl_rose, $time);
            end
            if ($realtime - stop_time < 1300.0 + EDGE) begin
                timing_errors = timing_errors + monitor;
                if (monitor) $display("FAIL: bus free %0.1f ns at %0t", $realtime - stop_time, $time);
            end
            if (monitor && $realtime - stop_time < bus_free_min)
                bus_free_min = $realtime - stop_time;
            start_time = $realtime;
        end else if (scl === 1'b1 && sda === 1'b1 && sda_before === 1'b0) begin
            if ($realtime - scl_rose < 600.0 + EDGE) begin
                timing_errors = timing_errors + monitor;
                if (monitor) $display("FAIL: stop setup %0.1f ns at %0t", $realtime - scl_rose, $time);
            end
            stop_time = $realtime;
        end
        sda_changed = $realtime;
        sda_before  = sda;
    end

    // =======================================================================
    // MDIO master and PHY model
    // =======================================================================

    reg         mdio_start = 1'b0;
    reg         mdio_read = 1'b0;
    reg  [4:0]  mdio_phy = 5'd0;
    reg  [4:0]  mdio_register = 5'd0;
    reg  [15:0] mdio_write_data = 16'd0;
    wire        mdio_busy;
    wire        mdio_done;
    wire [15:0] mdio_read_data;
    wire        mdc;
    wire        mdio_out;
    wire        mdio_enable;

    tri1 mdio;

    assign mdio = mdio_enable ? mdio_out : 1'bz;

    mtd_mdio_master management (
        .clk              (clk),
        .reset            (reset),
        .start            (mdio_start),
        .read             (mdio_read),
        .phy_address      (mdio_phy),
        .register_address (mdio_register),
        .write_data       (mdio_write_data),
        .busy             (mdio_busy),
        .done             (mdio_done),
        .read_data        (mdio_read_data),
        .mdc              (mdc),
        .mdio_out         (mdio_out),
        .mdio_enable      (mdio_enable),
        .mdio_in          (mdio)
    );

    // The PHY at address 5 samples at the rising edge and drives read data
    // 250 ns after it. A frame needs at least 32 ones before its start.
    localparam [4:0] PHY = 5'd5;

    reg  [15:0] phy_registers [0:31];
    reg         phy_drive = 1'b0;
    reg         phy_value = 1'b1;
    integer     phy_ones = 0;
    integer     phy_bit = -1;
    reg  [13:0] phy_header;
    reg  [15:0] phy_data;
    integer     phy_frames = 0;
    integer     phy_bad_frames = 0;

    assign mdio = phy_drive ? phy_value : 1'bz;

    always @(posedge mdc) begin
        if (phy_bit < 0) begin
            if (mdio === 1'b1)
                phy_ones = phy_ones + 1;
            else if (mdio === 1'b0 && phy_ones >= 32) begin
                phy_bit    = 1;
                phy_header = 14'd0;
            end else
                phy_ones = 0;
        end else begin
            phy_bit = phy_bit + 1;
            if (phy_bit <= 14)
                phy_header = {phy_header[12:0], mdio === 1'b1};
            if (phy_bit == 14 && phy_header[13:10] != 4'b0101 && phy_header[13:10] != 4'b0110)
                phy_bad_frames = phy_bad_frames + 1;
            if (phy_header[11:10] == 2'b01 && phy_bit == 15 && mdio !== 1'b1)
                phy_bad_frames = phy_bad_frames + 1;
            if (phy_header[11:10] == 2'b01 && phy_bit == 16 && mdio !== 1'b0)
                phy_bad_frames = phy_bad_frames + 1;
            if (phy_header[11:10] == 2'b01 && phy_bit >= 17)
                phy_data = {phy_data[14:0], mdio === 1'b1};
            if (phy_header[11:10] == 2'b10 && phy_bit == 15) begin
                if (mdio !== 1'b1)
                    phy_bad_frames = phy_bad_frames + 1;
                phy_data = phy_registers[phy_header[4:0]];
                #250 phy_drive = phy_header[9:5] == PHY;
                phy_value = 1'b0;
            end
            if (phy_header[11:10] == 2'b10 && phy_bit >= 16 && phy_bit < 32) begin
                #250 phy_value = phy_data[31 - phy_bit];
            end
            if (phy_bit == 32) begin
                if (phy_header[11:10] == 2'b01 && phy_header[9:5] == PHY)
                    phy_registers[phy_header[4:0]] = phy_data;
                phy_frames = phy_frames + 1;
                phy_bit    = -1;
                phy_ones   = 0;
                #250 phy_drive = 1'b0;
            end
        end
    end

    // =======================================================================
    // Transactions
    // =======================================================================

    // clocks from done to the clock before the next start pulse, and a
    // transaction ended by a reset instead of done
    integer command_gap = 20;
    reg     cut = 1'b0;

    task i2c_transaction(input read, input wide, input [6:0] target, input [15:0] register, input [7:0] data);
        begin
            @(posedge clk);
            i2c_read       <= read;
            i2c_wide       <= wide;
            i2c_target     <= target;
            i2c_register   <= register;
            i2c_write_byte <= data;
            i2c_start      <= 1'b1;
            @(posedge clk);
            i2c_start      <= 1'b0;
            @(posedge clk);
            check(i2c_busy, "I2C not busy after start");
            @(posedge i2c_done);
            @(posedge clk);
            check(!i2c_busy || cut, "I2C busy after done");
            cut = 1'b0;
            repeat (command_gap) @(posedge clk);
        end
    endtask

    task mdio_frame(input read, input [4:0] phy, input [4:0] register, input [15:0] data);
        begin
            @(posedge clk);
            mdio_read       <= read;
            mdio_phy        <= phy;
            mdio_register   <= register;
            mdio_write_data <= data;
            mdio_start      <= 1'b1;
            @(posedge clk);
            mdio_start      <= 1'b0;
            @(posedge mdio_done);
            @(posedge clk);
            repeat (10) @(posedge clk);
        end
    endtask

    realtime reset_fell = 0.0;

    always @(negedge reset)
        reset_fell = $realtime;

    // Waits for the bus clear that follows a reset, with no command waiting,
    // and reports its length from the end of the reset to idle.
    task bus_clear(output integer rises, output realtime reset_end);
        begin
            rises     = scl_rises;
            reset_end = reset_fell;
            monitor   = 1'b1;
            fork
                wait (!i2c_busy);
                #60000;
            join_any
            disable fork;
            check(!i2c_busy, "bus clear not ended within 60 us");
            $display("bus clear: %0d SCL pulses, %0.3f us", scl_rises - rises, ($realtime - reset_end) / 1000.0);
        end
    endtask

    integer dones_seen = 0;

    always @(posedge i2c_done)
        dones_seen = dones_seen + 1;

    realtime mdc_rise;
    realtime mdc_period_low = 1.0e9;
    realtime mdc_period_high = 0.0;

    always @(posedge mdc) begin
        if (mdc_rise > 0.0) begin
            if ($realtime - mdc_rise < mdc_period_low)
                mdc_period_low = $realtime - mdc_rise;
            if ($realtime - mdc_rise > mdc_period_high)
                mdc_period_high = $realtime - mdc_rise;
        end
        mdc_rise = $realtime;
    end

    // periods within one frame only
    always @(posedge mdio_done)
        mdc_rise = 0.0;

    integer  k;
    integer  stops_before;
    integer  starts_before;
    integer  dones_before;
    integer  rises_held;
    integer  rises_before;
    realtime reset_end;
    realtime scl_period_rise;
    realtime scl_period;

    initial begin
        for (k = 0; k < 1024; k = k + 1)
            memory[k] = k[7:0] ^ 8'h5A;
        for (k = 0; k < 32; k = k + 1)
            phy_registers[k] = 16'h1000 + k[15:0];

        repeat (5) @(posedge clk);
        reset <= 1'b0;
        repeat (5) @(posedge clk);
        check(scl === 1'b1 && sda === 1'b1 && mdio === 1'b1 && mdc === 1'b0, "bus not idle after reset");
        monitor = 1'b1;

        // write and read back, register address of one byte
        target_wide = 1'b0;
        i2c_transaction(1'b0, 1'b0, TARGET, 16'h0012, 8'hC3);
        check(!i2c_no_acknowledge, "write with one address byte not acknowledged");
        check(memory[10'h012] === 8'hC3, "target did not store the written byte");
        // a stop takes one more SCL pulse
        check(bits_at_stop == 28, "write with one address byte is not 27 clocks and a stop");
        i2c_transaction(1'b1, 1'b0, TARGET, 16'h0012, 8'h00);
        check(!i2c_no_acknowledge && i2c_read_byte === 8'hC3, "read with one address byte");
        i2c_transaction(1'b1, 1'b0, TARGET, 16'h0040, 8'h00);
        check(i2c_read_byte === (8'h40 ^ 8'h5A), "read of a preset byte");

        // register address of two bytes
        target_wide = 1'b1;
        i2c_transaction(1'b0, 1'b1, TARGET, 16'h0301, 8'h96);
        check(!i2c_no_acknowledge && memory[10'h301] === 8'h96, "write with two address bytes");
        check(bits_at_stop == 37, "write with two address bytes is not 36 clocks and a stop");
        i2c_transaction(1'b1, 1'b1, TARGET, 16'h0301, 8'h00);
        check(!i2c_no_acknowledge && i2c_read_byte === 8'h96, "read with two address bytes");
        check(bits_at_stop == 19, "read after the repeated start is not 18 clocks and a stop");

        // an absent target: stop right after the address byte
        target_wide = 1'b0;
        stops_before = stops_seen;
        i2c_transaction(1'b0, 1'b0, 7'h21, 16'h0012, 8'h00);
        check(i2c_no_acknowledge, "absent target acknowledged");
        check(stops_seen == stops_before + 1 && bits_at_stop == 10, "no stop after the unacknowledged address");
        i2c_transaction(1'b1, 1'b0, 7'h21, 16'h0012, 8'h00);
        check(i2c_no_acknowledge && bits_at_stop == 10, "absent target on a read");
        i2c_transaction(1'b0, 1'b0, TARGET, 16'h0013, 8'h3C);
        check(!i2c_no_acknowledge, "no acknowledge not cleared by the next transaction");
        check(timing_errors == 0, "I2C bus timing");

        // bit rate
        fork
            i2c_transaction(1'b0, 1'b0, TARGET, 16'h0014, 8'h01);
            begin
                @(negedge scl);
                @(posedge scl);
                scl_period_rise = $realtime;
                @(posedge scl);
                scl_period = $realtime - scl_period_rise;
            end
        join
        check(scl_period > 2559.0 && scl_period < 2561.0, "SCL period is not 320 clocks");

        // reset in mid-transaction releases both lines within one clock
        monitor = 1'b0;
        fork
            i2c_transaction(1'b0, 1'b0, TARGET, 16'h0015, 8'h00);
            begin
                @(negedge sda);
                @(negedge scl);
                repeat (200) @(posedge clk);
                #1 reset = 1'b1;
                @(posedge clk);
                #1 check(!scl_low && !sda_low && mdio_enable === 1'b0, "lines not released one clock after reset");
                repeat (3) @(posedge clk);
                reset = 1'b0;
                // ends the waiting transaction task
                cut = 1'b1;
                force i2c_done = 1'b1;
                @(posedge clk);
                release i2c_done;
            end
        join
        repeat (400) @(posedge clk);
        target_drive  = 1'b0;

        // the cut transaction breaks the bus timing on purpose
        repeat (400) @(posedge clk);
        monitor = 1'b1;

        // the first transaction after the reset
        target_wide = 1'b0;
        i2c_transaction(1'b1, 1'b0, TARGET, 16'h0013, 8'h00);
        check(!i2c_no_acknowledge && i2c_read_byte === 8'h3C, "read in the first transaction after a reset");

        check(timing_errors == 0, "I2C bus timing after the reset");

        // commands back to back, the next start pulse three clocks after done
        command_gap  = 0;
        bus_free_min = 1.0e9;
        i2c_transaction(1'b0, 1'b0, TARGET, 16'h0016, 8'h81);
        i2c_transaction(1'b1, 1'b0, TARGET, 16'h0016, 8'h00);
        command_gap  = 20;
        check(!i2c_no_acknowledge && i2c_read_byte === 8'h81, "read right after a write");
        $display("bus free between back-to-back transactions: %0.1f ns", bus_free_min);
        check(bus_free_min >= 1600.0, "bus free time between back-to-back transactions");

        // A reset while the target drives a zero bit of a read byte of 0x00.
        // The target keeps SDA low after the reset, so the master must clock
        // it out to its acknowledge before a STOP can take place.
        monitor      = 1'b0;
        stops_before = stops_seen;
        fork
            i2c_transaction(1'b1, 1'b0, TARGET, 16'h005A, 8'h00);
            begin
                wait (target_selected && target_reading && target_bytes == 1 && target_bits == 3);
                @(negedge scl);
                repeat (100) @(posedge clk);
                check(target_drive === 1'b1 && sda === 1'b0, "target not holding SDA low when the reset comes");
                #1 reset = 1'b1;
                repeat (3) @(posedge clk);
                #1 reset = 1'b0;
                cut = 1'b1;
                force i2c_done = 1'b1;
                @(posedge clk);
                release i2c_done;
            end
        join
        rises_before = scl_rises;
        reset_end    = $realtime;
        monitor      = 1'b1;
        fork
            wait (stops_seen == stops_before + 1);
            #50000;
        join_any
        disable fork;
        $display("bus clear after a reset in a zero bit of 0x00: %0d SCL pulses and the stop after %0.2f us",
                 scl_rises - rises_before, ($realtime - reset_end) / 1000.0);
        check(stops_seen == stops_before + 1, "no stop within 50 us of the reset that cut a read");
        check(scl_rises - rises_before >= 1 && scl_rises - rises_before <= 9,
              "bus clear is not one to nine clear cells");
        check(sda === 1'b1 && target_drive === 1'b0, "target still holds SDA after the bus clear");
        check($realtime - reset_end <= 39500.0, "bus clear takes longer than 4,928 clocks");
        i2c_transaction(1'b1, 1'b0, TARGET, 16'h0016, 8'h00);
        check(!i2c_no_acknowledge && i2c_read_byte === 8'h81, "read in the first transaction after a bus clear");

        // a command given as a reset ends waits for the bus clear
        stops_before = stops_seen;
        #1 reset = 1'b1;
        repeat (3) @(posedge clk);
        #1 reset = 1'b0;
        i2c_transaction(1'b0, 1'b0, TARGET, 16'h0017, 8'h66);
        check(!i2c_no_acknowledge && memory[10'h017] === 8'h66, "write given during a bus clear");
        check(stops_seen == stops_before + 2, "no stop of the bus clear before a waiting command");
        check(timing_errors == 0, "I2C bus timing of the bus clear");

        // A reset while the target drives bit 7 of 0x55, with a zero, a one
        // and a zero still ahead. The clear must end in a STOP that the
        // target sees, not at the first SDA sample that reads high, after
        // which one more SCL pulse would clock the target on to bit 5.
        monitor = 1'b0;
        fork
            i2c_transaction(1'b1, 1'b0, TARGET, 16'h000F, 8'h00);
            begin
                wait (target_selected && target_reading && target_bytes == 1 && target_bits == 0);
                repeat (100) @(posedge clk);
                check(target_drive === 1'b1 && sda === 1'b0 && scl === 1'b0,
                      "target not driving bit 7 of 0x55 low when the reset comes");
                #1 reset = 1'b1;
                repeat (3) @(posedge clk);
                #1 reset = 1'b0;
                cut = 1'b1;
                force i2c_done = 1'b1;
                @(posedge clk);
                release i2c_done;
            end
        join
        bus_clear(rises_before, reset_end);
        check(sda === 1'b1 && !target_drive && !target_in_frame,
              "transmitting target not idle after the bus clear");
        check(timing_errors == 0, "I2C bus timing of the bus clear of a transmitting target");
        i2c_transaction(1'b1, 1'b0, TARGET, 16'h0006, 8'h00);
        $display("read of 0x5C after the bus clear: 0x%02h, no acknowledge %0d", i2c_read_byte, i2c_no_acknowledge);
        check(!i2c_no_acknowledge && i2c_read_byte === 8'h5C,
              "read of 0x5C after the bus clear of a transmitting target");

        // The longest clear of a transmitting target, from bit 7 of 0x00
        monitor = 1'b0;
        fork
            i2c_transaction(1'b1, 1'b0, TARGET, 16'h005A, 8'h00);
            begin
                wait (target_selected && target_reading && target_bytes == 1 && target_bits == 0);
                repeat (100) @(posedge clk);
                check(target_drive === 1'b1 && scl === 1'b0, "target not driving bit 7 of 0x00 when the reset comes");
                #1 reset = 1'b1;
                repeat (3) @(posedge clk);
                #1 reset = 1'b0;
                cut = 1'b1;
                force i2c_done = 1'b1;
                @(posedge clk);
                release i2c_done;
            end
        join
        bus_clear(rises_before, reset_end);
        check(scl_rises - rises_before <= 9 && $realtime - reset_end <= 4928 * 8.0 + 16.0,
              "bus clear of a transmitting target longer than nine clear cells");
        check(sda === 1'b1 && !target_drive && !target_in_frame,
              "transmitting target not idle after the longest bus clear");
        check(timing_errors == 0, "I2C bus timing of the longest bus clear");

        // A reset while the target holds its acknowledge of the register
        // address low. One SCL pulse releases it.
        monitor = 1'b0;
        fork
            i2c_transaction(1'b0, 1'b0, TARGET, 16'h0018, 8'hA5);
            begin
                wait (target_selected && !target_reading && target_bytes == 1 && target_bits == 8 &&
                      target_drive === 1'b1);
                repeat (100) @(posedge clk);
                check(sda === 1'b0 && scl === 1'b0, "target not holding its acknowledge when the reset comes");
                #1 reset = 1'b1;
                repeat (3) @(posedge clk);
                #1 reset = 1'b0;
                cut = 1'b1;
                force i2c_done = 1'b1;
                @(posedge clk);
                release i2c_done;
            end
        join
        bus_clear(rises_before, reset_end);
        check(scl_rises - rises_before == 1, "bus clear of a held acknowledge is not one clear cell");
        check(sda === 1'b1 && !target_drive && !target_in_frame,
              "receiving target not idle after the bus clear");
        check(memory[10'h018] === (8'h18 ^ 8'h5A), "a write cut in its register address stored a byte");
        check(timing_errors == 0, "I2C bus timing of the bus clear of a receiving target");
        i2c_transaction(1'b0, 1'b0, TARGET, 16'h0018, 8'hA5);
        i2c_transaction(1'b1, 1'b0, TARGET, 16'h0018, 8'h00);
        check(!i2c_no_acknowledge && i2c_read_byte === 8'hA5,
              "write and read after the bus clear of a receiving target");

        // A second target holds SDA low from a reset on. The master keeps
        // sending clear cells and a command given meanwhile waits, until
        // the target lets go.
        monitor = 1'b0;
        fork
            i2c_transaction(1'b0, 1'b0, TARGET, 16'h0019, 8'h00);
            begin
                wait (target_selected && !target_reading && target_bytes == 1 && target_bits == 0);
                repeat (100) @(posedge clk);
                target_stuck = 1'b1;
                #1 reset = 1'b1;
                repeat (3) @(posedge clk);
                #1 reset = 1'b0;
                cut = 1'b1;
                force i2c_done = 1'b1;
                @(posedge clk);
                release i2c_done;
            end
        join
        rises_before  = scl_rises;
        starts_before = starts_seen;
        dones_before  = dones_seen;
        monitor       = 1'b1;
        fork
            i2c_transaction(1'b0, 1'b0, TARGET, 16'h0019, 8'h7E);
            begin
                fork
                    wait (scl_rises == rises_before + 40);
                    wait (dones_seen != dones_before);
                join_any
                disable fork;
                check(i2c_busy && dones_seen == dones_before && starts_seen == starts_before,
                      "command started while SDA was held low");
                fork
                    @(negedge scl);
                    #5000;
                join_any
                disable fork;
                repeat (100) @(posedge clk);
                target_stuck = 1'b0;
                rises_held   = scl_rises - rises_before;
            end
        join
        $display("bus clear with SDA held low: %0d SCL pulses until SDA was let go", rises_held);
        check(!i2c_no_acknowledge && memory[10'h019] === 8'h7E, "write after a held SDA was let go");
        check(timing_errors == 0, "I2C bus timing of a bus clear with SDA held low");

        // MDIO write and read
        mdio_frame(1'b0, PHY, 5'd4, 16'hBEEF);
        check(phy_registers[4] === 16'hBEEF, "PHY did not store the written word");
        mdio_frame(1'b1, PHY, 5'd4, 16'h0000);
        check(mdio_read_data === 16'hBEEF, "MDIO read of the written word");
        mdio_frame(1'b1, PHY, 5'd9, 16'h0000);
        check(mdio_read_data === 16'h1009, "MDIO read of a preset word");
        check(phy_frames == 3 && phy_bad_frames == 0, "PHY saw a bad frame");
        check(mdc_period_low > 511.0 && mdc_period_high < 513.0, "MDC period is not 64 clocks");
        check(mdio_enable === 1'b0 && mdc === 1'b0, "MDIO not released or MDC not low after a frame");

        // reset of the MDIO master in mid-frame
        fork
            mdio_frame(1'b0, PHY, 5'd6, 16'h1234);
            begin
                repeat (1500) @(posedge clk);
                #1 reset = 1'b1;
                @(posedge clk);
                #1 check(mdio_enable === 1'b0 && mdc === 1'b0, "MDIO not released by a reset");
                repeat (3) @(posedge clk);
                reset = 1'b0;
                force mdio_done = 1'b1;
                @(posedge clk);
                release mdio_done;
            end
        join
        check(phy_registers[6] === 16'h1006, "a frame cut by a reset was written");
        repeat (100) @(posedge clk);
        phy_ones = 0;
        phy_bit  = -1;
        mdio_frame(1'b1, PHY, 5'd4, 16'h0000);
        check(mdio_read_data === 16'hBEEF, "MDIO read in the first frame after a reset");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL: time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule

`default_nettype wire
