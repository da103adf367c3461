// ---------------------------------------------------------------------------
// sdram_model.v   behavioural 8M x 32 SDR SDRAM with timing checks
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`default_nettype none

// State is updated in order inside each edge, and the output steps below
// coincide when two figures are equal.
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */

module sdram_model #(
    // ========================================================================
    // Datasheet figures
    // ========================================================================
    // Figures of a 256 Mbit 8M x 32 part of the -6 speed grade (166 MHz at
    // CAS latency 3). They are assumed typical values, not taken from one
    // vendor's part, and every check below uses them.
    //
    //  figure                      value        unit    meaning
    parameter real    T_CK3          = 6.0,      // ns    minimum clock period, CL 3
    parameter real    T_CK2          = 10.0,     // ns    minimum clock period, CL 2
    parameter real    T_CH           = 2.5,      // ns    minimum clock high time
    parameter real    T_CL           = 2.5,      // ns    minimum clock low time
    parameter real    T_AC3          = 5.4,      // ns    access time from clock, CL 3
    parameter real    T_AC2          = 6.0,      // ns    access time from clock, CL 2
    parameter real    T_OH           = 2.5,      // ns    data-out hold
    parameter real    T_LZ           = 1.0,      // ns    data-out low-impedance
    parameter real    T_HZ           = 5.4,      // ns    data-out high-impedance
    parameter real    T_IS           = 1.5,      // ns    input setup, command, address, DQM, data
    parameter real    T_IH           = 0.8,      // ns    input hold, same inputs
    parameter real    T_RCD          = 18.0,     // ns    ACTIVE to READ or WRITE
    parameter real    T_RP           = 18.0,     // ns    PRECHARGE period
    parameter real    T_RAS          = 42.0,     // ns    ACTIVE to PRECHARGE, minimum
    parameter real    T_RAS_MAX      = 100000.0, // ns    ACTIVE to PRECHARGE, maximum
    parameter real    T_RC           = 60.0,     // ns    ACTIVE to ACTIVE, same bank
    parameter real    T_RRD          = 12.0,     // ns    ACTIVE to ACTIVE, other bank
    parameter real    T_RFC          = 66.0,     // ns    AUTO REFRESH period
    parameter integer T_WR_CK        = 2,        // clk   last write data to PRECHARGE
    parameter integer T_MRD_CK       = 2,        // clk   LOAD MODE REGISTER to command
    parameter real    T_INIT         = 200000.0, // ns    power-up wait before the first command
    parameter integer INIT_REFRESHES = 2,        //       AUTO REFRESH commands at initialization
    parameter integer REFRESH_ROWS   = 4096,     //       refresh commands per retention period
    parameter real    T_REF          = 64.0e6,   // ns    retention period

    // ========================================================================
    // Check options
    // ========================================================================
    // The refresh rate check expects distributed refresh and allows the
    // stated number of commands to be postponed. Turn it off for a
    // controller that refreshes in bursts.
    parameter integer CHECK_REFRESH_RATE = 1,
    parameter integer REFRESH_SLACK      = 8
) (
    input  wire        clk,
    input  wire        cke,
    input  wire        cs_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [1:0]  ba,
    input  wire [11:0] addr,
    input  wire [3:0]  dqm,
    inout  wire [31:0] dq
);

    // ========================================================================
    // Constants
    // ========================================================================
    localparam [3:0] CMD_NOP       = 4'b0111;
    localparam [3:0] CMD_ACTIVE    = 4'b0011;
    localparam [3:0] CMD_READ      = 4'b0101;
    localparam [3:0] CMD_WRITE     = 4'b0100;
    localparam [3:0] CMD_TERMINATE = 4'b0110;
    localparam [3:0] CMD_PRECHARGE = 4'b0010;
    localparam [3:0] CMD_REFRESH   = 4'b0001;
    localparam [3:0] CMD_MODE      = 4'b0000;

    localparam FULL_PAGE = 512;

    // ========================================================================
    // State
    // ========================================================================
    reg  [31:0] memory [0:(1 << 23) - 1];

    integer     error_count;
    integer     edge_count;

    // traffic counters
    integer     activate_count;
    integer     read_count;
    integer     write_count;
    integer     refresh_total;
    integer     read_beat_count;
    integer     write_beat_count;
    realtime    now;
    realtime    last_rise;
    realtime    last_fall;

    // mode register
    integer     burst_length;
    integer     cas_latency;
    reg         write_single;

    // initialization
    reg         powered;
    reg         precharged_all;
    integer     init_refreshes;
    reg         initialized;

    // banks
    reg  [3:0]  bank_active;
    reg  [11:0] bank_row            [0:3];
    realtime    bank_activate_time  [0:3];
    realtime    bank_precharge_time [0:3];
    reg  [3:0]  bank_auto_pending;
    integer     bank_auto_edge      [0:3];
    integer     bank_write_edge     [0:3];
    reg  [3:0]  bank_ras_reported;
    realtime    last_activate_time;
    realtime    last_refresh_time;
    integer     last_mode_edge;

    // burst engine
    reg         burst_active;
    reg         burst_write;
    reg         burst_auto;
    reg  [1:0]  burst_bank;
    reg  [8:0]  burst_start;
    integer     burst_index;
    integer     burst_total;
    integer     last_write_beat;

    // read output pipeline, indexed by target edge modulo 8
    reg  [7:0]  pipe_valid;
    reg  [31:0] pipe_value [0:7];

    // DQ driver
    reg  [3:0]  output_current;
    reg  [3:0]  output_next;
    reg  [31:0] output_value;
    reg  [3:0]  dqm_previous;
    integer     last_output_edge;
    reg  [3:0]  drive_enable;
    reg  [31:0] drive_value;

    // refresh
    realtime    row_refresh_time [0:REFRESH_ROWS-1];
    integer     refresh_row;
    integer     refresh_count;
    realtime    refresh_base;
    reg         retention_reported;
    reg         rate_reported;

    // sampled inputs for the hold checks
    reg  [22:0] control_sampled;
    reg  [31:0] dq_sampled;
    reg         dq_check;

    integer     i;

    // ========================================================================
    // Pins
    // ========================================================================
    wire [3:0]  command = {cs_n, ras_n, cas_n, we_n};
    wire [22:0] control = {cke, cs_n, ras_n, cas_n, we_n, ba, addr, dqm};
    wire [22:0] control_early;
    wire [31:0] dq_early;

    // Each delayed copy shows the input as it was T_IS before now, so a
    // change inside the setup window makes it differ at the clock edge.
    assign #(T_IS) control_early = control;
    assign #(T_IS) dq_early      = dq;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : byte_lane
            assign dq[g*8 +: 8] = drive_enable[g] ? drive_value[g*8 +: 8] : 8'bz;
        end
    endgenerate

    // ========================================================================
    // Helpers
    // ========================================================================
    task violation;
        input [8*80-1:0] text;
        begin
            error_count = error_count + 1;
            $error("sdram_model: %0s at %0.3f ns", text, now);
        end
    endtask

    function [22:0] cell_address;
        input [1:0]  bank;
        input [11:0] row;
        input [8:0]  column;
        begin
            cell_address = {row, bank, column};
        end
    endfunction

    function [8:0] burst_column;
        input [8:0] start;
        input integer index;
        input integer length;
        integer wrap;
        integer next;
        begin
            next = {23'd0, start} + index;
            if (length >= FULL_PAGE) begin
                burst_column = next[8:0];
            end else begin
                wrap         = length - 1;
                next         = ({23'd0, start} & ~wrap) | (next & wrap);
                burst_column = next[8:0];
            end
        end
    endfunction

    task check_command_timing;
        begin
            if (edge_count - last_mode_edge < T_MRD_CK)
                violation("command inside tMRD after LOAD MODE REGISTER");
            if (now - last_refresh_time < T_RFC)
                violation("command inside tRFC after AUTO REFRESH");
        end
    endtask

    task check_all_idle;
        input [8*40-1:0] what;
        begin
            for (i = 0; i < 4; i = i + 1) begin
                if (bank_active[i] || bank_auto_pending[i])
                    violation({{(8*80-8*40-8*17){1'b0}}, what, " with a bank open"});
                else if (now - bank_precharge_time[i] < T_RP)
                    violation({{(8*80-8*40-8*11){1'b0}}, what, " inside tRP"});
            end
        end
    endtask

    task close_bank;
        input [1:0] bank;
        begin
            if (now - bank_activate_time[bank] < T_RAS)
                violation("PRECHARGE inside tRAS");
            if (edge_count - bank_write_edge[bank] < T_WR_CK)
                violation("PRECHARGE inside tWR after the last write data");
            bank_active[bank]         = 1'b0;
            bank_auto_pending[bank]   = 1'b0;
            bank_precharge_time[bank] = now;
            if (burst_active && burst_bank == bank)
                burst_active = 1'b0;
        end
    endtask

    // ========================================================================
    // Power-up
    // ========================================================================
    initial begin
        error_count        = 0;
        edge_count         = 0;
        activate_count     = 0;
        read_count         = 0;
        write_count        = 0;
        refresh_total      = 0;
        read_beat_count    = 0;
        write_beat_count   = 0;
        now                = 0.0;
        last_rise          = -1.0;
        last_fall          = -1.0;
        burst_length       = 1;
        cas_latency        = 3;
        write_single       = 1'b0;
        powered            = 1'b0;
        precharged_all     = 1'b0;
        init_refreshes     = 0;
        initialized        = 1'b0;
        bank_active        = 4'b0000;
        bank_auto_pending  = 4'b0000;
        bank_ras_reported  = 4'b0000;
        for (i = 0; i < 4; i = i + 1) begin
            bank_row[i]            = 12'd0;
            bank_activate_time[i]  = -1.0e9;
            bank_precharge_time[i] = -1.0e9;
            bank_auto_edge[i]      = 0;
            bank_write_edge[i]     = -1000;
        end
        last_activate_time = -1.0e9;
        last_refresh_time  = -1.0e9;
        last_mode_edge     = -1000;
        burst_active       = 1'b0;
        burst_write        = 1'b0;
        burst_auto         = 1'b0;
        burst_bank         = 2'd0;
        burst_start        = 9'd0;
        burst_index        = 0;
        burst_total        = 0;
        last_write_beat    = -1000;
        pipe_valid         = 8'd0;
        for (i = 0; i < 8; i = i + 1)
            pipe_value[i] = 32'd0;
        output_current     = 4'd0;
        output_next        = 4'd0;
        output_value       = 32'd0;
        dqm_previous       = 4'hf;
        last_output_edge   = -1000;
        drive_enable       = 4'd0;
        drive_value        = 32'd0;
        for (i = 0; i < REFRESH_ROWS; i = i + 1)
            row_refresh_time[i] = 0.0;
        refresh_row        = 0;
        refresh_count      = 0;
        refresh_base       = 0.0;
        retention_reported = 1'b0;
        rate_reported      = 1'b0;
        control_sampled    = 23'd0;
        dq_sampled         = 32'd0;
        dq_check           = 1'b0;

        if (!(T_LZ <= T_OH && T_OH <= T_AC3 && T_OH <= T_AC2))
            $error("sdram_model: output figures must satisfy tLZ <= tOH <= tAC");
    end

    // ========================================================================
    // Clock checks
    // ========================================================================
    always @(negedge clk) begin
        last_fall = $realtime;
        if (last_rise >= 0.0 && last_fall - last_rise < T_CH) begin
            now = $realtime;
            violation("clock high time below tCH");
        end
    end

    // ========================================================================
    // Command and data processing
    // ========================================================================
    always @(posedge clk) begin : edge_process
        reg         write_beat;
        reg  [22:0] location;
        reg  [8:0]  column;
        reg  [3:0]  cmd;
        integer     required;
        realtime    period;

        now        = $realtime;
        edge_count = edge_count + 1;
        write_beat = 1'b0;

        // clock
        if (last_rise >= 0.0) begin
            period = now - last_rise;
            if (period < ((cas_latency == 2) ? T_CK2 : T_CK3))
                violation("clock period below tCK for the CAS latency");
            if (last_fall >= 0.0 && now - last_fall < T_CL)
                violation("clock low time below tCL");
            if (period <= T_HZ || period <= T_AC2)
                violation("clock period at or below tHZ or tAC, not modelled");
        end
        last_rise = now;

        // setup
        if (cke === 1'b1 && control_early !== control)
            violation("setup violation on command, address or DQM");
        control_sampled <= control;

        // auto precharge that begins at this edge
        for (i = 0; i < 4; i = i + 1)
            if (bank_auto_pending[i] && bank_auto_edge[i] == edge_count) begin
                if (now - bank_activate_time[i] < T_RAS)
                    violation("auto precharge inside tRAS");
                bank_active[i]         = 1'b0;
                bank_auto_pending[i]   = 1'b0;
                bank_precharge_time[i] = now;
            end

        // open rows past tRAS maximum
        for (i = 0; i < 4; i = i + 1)
            if (bank_active[i] && !bank_ras_reported[i]
                && now - bank_activate_time[i] > T_RAS_MAX) begin
                violation("row open longer than tRAS maximum");
                bank_ras_reported[i] = 1'b1;
            end

        // retention and refresh rate
        if (initialized) begin
            if (!retention_reported && now - row_refresh_time[refresh_row] > T_REF) begin
                violation("refresh overdue, row data retention exceeded");
                retention_reported = 1'b1;
            end
        end

        if (cke !== 1'b1) begin
            if (cke !== 1'b0)
                violation("CKE undefined");
            else if (initialized)
                violation("CKE low, power-down and self refresh are not modelled");
            burst_active = 1'b0;
        end else if (cs_n === 1'b1) begin
            ;
        end else if (^command === 1'bx) begin
            violation("command pins undefined");
        end else begin
            cmd = command;

            if (cmd != CMD_NOP && !powered) begin
                if (now < T_INIT)
                    violation("command before the power-up wait ended");
                powered = 1'b1;
            end

            case (cmd)
                CMD_NOP: ;

                CMD_ACTIVE: begin
                    check_command_timing;
                    if (!initialized)
                        violation("ACTIVE before initialization completed");
                    if (^{ba, addr} === 1'bx)
                        violation("ACTIVE with undefined bank or row");
                    else if (bank_active[ba] || bank_auto_pending[ba])
                        violation("ACTIVE to a bank that is open");
                    else begin
                        if (now - bank_precharge_time[ba] < T_RP)
                            violation("ACTIVE inside tRP");
                        if (now - bank_activate_time[ba] < T_RC)
                            violation("ACTIVE inside tRC");
                        if (now - last_activate_time < T_RRD)
                            violation("ACTIVE inside tRRD");
                        // The refresh rate is judged at each ACTIVE, so a
                        // pause for a reinitialization is not counted.
                        if (CHECK_REFRESH_RATE != 0 && initialized && !rate_reported) begin
                            required = $rtoi((now - refresh_base) * REFRESH_ROWS / T_REF)
                                     - REFRESH_SLACK;
                            if (refresh_count < required) begin
                                violation("refresh rate behind the distributed interval");
                                rate_reported = 1'b1;
                            end
                        end
                        bank_active[ba]        = 1'b1;
                        bank_row[ba]           = addr;
                        bank_activate_time[ba] = now;
                        bank_ras_reported[ba]  = 1'b0;
                        last_activate_time     = now;
                        activate_count         = activate_count + 1;
                    end
                end

                CMD_READ, CMD_WRITE: begin
                    check_command_timing;
                    if (^{ba, addr[10:0]} === 1'bx)
                        violation("column command with undefined bank or column");
                    else if (!bank_active[ba] || bank_auto_pending[ba])
                        violation("column command to a bank that is not open");
                    else begin
                        if (now - bank_activate_time[ba] < T_RCD)
                            violation("column command inside tRCD");
                        if (burst_active && burst_auto)
                            violation("burst with auto precharge interrupted, not modelled");
                        if (addr[10] && burst_length >= FULL_PAGE)
                            violation("auto precharge with a full-page burst");
                        burst_active = 1'b1;
                        burst_write  = (cmd == CMD_WRITE);
                        burst_auto   = addr[10];
                        burst_bank   = ba;
                        burst_start  = addr[8:0];
                        burst_index  = 0;
                        burst_total  = (cmd == CMD_WRITE && write_single) ? 1 : burst_length;
                        if (cmd == CMD_WRITE)
                            write_count = write_count + 1;
                        else
                            read_count = read_count + 1;
                    end
                end

                CMD_TERMINATE: begin
                    if (burst_active && burst_auto)
                        violation("BURST TERMINATE of a burst with auto precharge");
                    burst_active = 1'b0;
                end

                CMD_PRECHARGE: begin
                    check_command_timing;
                    if (addr[10] === 1'b1) begin
                        for (i = 0; i < 4; i = i + 1)
                            if (bank_auto_pending[i])
                                violation("PRECHARGE to a bank in auto precharge");
                            else if (bank_active[i])
                                close_bank(i[1:0]);
                        if (!initialized)
                            precharged_all = 1'b1;
                    end else if (^{ba, addr[10]} === 1'bx)
                        violation("PRECHARGE with undefined bank");
                    else if (bank_auto_pending[ba])
                        violation("PRECHARGE to a bank in auto precharge");
                    else if (bank_active[ba])
                        close_bank(ba);
                end

                CMD_REFRESH: begin
                    check_command_timing;
                    check_all_idle("AUTO REFRESH");
                    if (!initialized) begin
                        if (!precharged_all)
                            violation("AUTO REFRESH before the initial PRECHARGE ALL");
                        init_refreshes = init_refreshes + 1;
                    end
                    last_refresh_time             = now;
                    row_refresh_time[refresh_row] = now;
                    refresh_row                   = (refresh_row + 1) % REFRESH_ROWS;
                    refresh_count                 = refresh_count + 1;
                    refresh_total                 = refresh_total + 1;
                    retention_reported            = 1'b0;
                end

                CMD_MODE: begin
                    check_command_timing;
                    check_all_idle("LOAD MODE REGISTER");
                    if (burst_active || pipe_valid != 8'd0)
                        violation("LOAD MODE REGISTER during a burst");
                    if (!initialized && init_refreshes < INIT_REFRESHES)
                        violation("LOAD MODE REGISTER before the initial refreshes");
                    if (^{ba, addr} === 1'bx || ba != 2'b00 || addr[11:10] != 2'b00)
                        violation("LOAD MODE REGISTER with reserved bits set");
                    if (addr[8:7] != 2'b00)
                        violation("LOAD MODE REGISTER with a test operating mode");
                    if (addr[3])
                        violation("interleaved burst type is not modelled");
                    case (addr[2:0])
                        3'b000:  burst_length = 1;
                        3'b001:  burst_length = 2;
                        3'b010:  burst_length = 4;
                        3'b011:  burst_length = 8;
                        3'b111:  burst_length = FULL_PAGE;
                        default: violation("reserved burst length");
                    endcase
                    case (addr[6:4])
                        3'b010:  cas_latency = 2;
                        3'b011:  cas_latency = 3;
                        default: violation("reserved CAS latency");
                    endcase
                    write_single   = addr[9];
                    last_mode_edge = edge_count;

                    // a mode set ends the initialization and restarts the
                    // refresh bookkeeping
                    if (!initialized && precharged_all && init_refreshes >= INIT_REFRESHES) begin
                        initialized = 1'b1;
                        for (i = 0; i < REFRESH_ROWS; i = i + 1)
                            row_refresh_time[i] = now;
                    end
                    refresh_base  = now;
                    refresh_count = 0;
                    rate_reported = 1'b0;
                end

                default: violation("unknown command");
            endcase
        end

        // burst engine
        if (burst_active) begin
            column = burst_column(burst_start, burst_index, burst_total);
            location   = cell_address(burst_bank, bank_row[burst_bank], column);

            if (burst_write) begin
                write_beat       = 1'b1;
                last_write_beat  = edge_count;
                write_beat_count = write_beat_count + 1;
                bank_write_edge[burst_bank] = edge_count;
                if (last_output_edge >= edge_count - 1)
                    violation("write data while read data is on DQ, no turnaround cycle");
                if (^dqm === 1'bx)
                    violation("DQM undefined during write data");
                for (i = 0; i < 4; i = i + 1)
                    if (dqm[i] === 1'b0) begin
                        if (^dq[i*8 +: 8] === 1'bx)
                            violation("write data undefined or contended");
                        memory[location][i*8 +: 8] = dq[i*8 +: 8];
                    end
                if (dq_early !== dq)
                    violation("setup violation on write data");
            end else begin
                read_beat_count = read_beat_count + 1;
                pipe_valid[(edge_count + cas_latency) % 8] = 1'b1;
                pipe_value[(edge_count + cas_latency) % 8] = memory[location];
            end

            burst_index = burst_index + 1;
            if (burst_total < FULL_PAGE && burst_index >= burst_total) begin
                burst_active = 1'b0;
                if (burst_auto) begin
                    bank_auto_pending[burst_bank] = 1'b1;
                    bank_auto_edge[burst_bank]    = burst_write ? edge_count + T_WR_CK
                                                                : edge_count + 1;
                end
            end
        end

        dq_sampled <= dq;
        dq_check   <= write_beat;

        // read data for the next edge, masked by DQM two edges ahead of it
        output_current = output_next;
        if (pipe_valid[(edge_count + 1) % 8]) begin
            if (^dqm_previous === 1'bx)
                violation("DQM undefined during read data");
            output_next  = ~dqm_previous;
            if (output_next != 4'd0 && last_write_beat >= edge_count)
                violation("read data directly after write data, bus contention");
            output_value = pipe_value[(edge_count + 1) % 8];
            pipe_valid[(edge_count + 1) % 8] = 1'b0;
            if (output_next != 4'd0)
                last_output_edge = edge_count + 1;
        end else
            output_next = 4'd0;
        dqm_previous = dqm;
    end

    // ========================================================================
    // Hold checks
    // ========================================================================
    always @(posedge clk) begin : hold_process
        #(T_IH);
        if (cke === 1'b1 && control !== control_sampled) begin
            now = $realtime;
            violation("hold violation on command, address or DQM");
        end
        if (dq_check && dq !== dq_sampled) begin
            now = $realtime;
            violation("hold violation on write data");
        end
    end

    // ========================================================================
    // Output timing
    // ========================================================================
    // Data for edge n is driven from tAC after edge n - 1 until tOH after
    // edge n. The steps below run in time order inside one clock period.
    always @(posedge clk) begin : output_process
        realtime access;
        realtime turn_off;

        access  = (cas_latency == 2) ? T_AC2 : T_AC3;
        turn_off = (T_HZ > access) ? T_HZ : access;

        #(T_LZ);
        if (output_current == 4'd0 && output_next != 4'd0) begin
            drive_enable = output_next;
            drive_value  = 32'bx;
        end

        #(T_OH - T_LZ);
        if (output_current != 4'd0)
            drive_value = 32'bx;

        #(access - T_OH);
        if (output_next != 4'd0) begin
            drive_enable = output_next | output_current;
            drive_value  = output_value;
        end

        #(turn_off - access);
        drive_enable = output_next;
    end

endmodule

/* verilator lint_on ZERODLY */
/* verilator lint_on BLKSEQ */
`default_nettype wire
