// ---------------------------------------------------------------------------
// mtd_sdram_ctrl.v   SDR SDRAM command scheduler with bank look-ahead
// ---------------------------------------------------------------------------
`default_nettype none
`include "mtd_defs.vh"

module mtd_sdram_ctrl #(
    parameter NUM_WRITE        = 2,
    parameter TAG_WIDTH        = 3,
    parameter INIT_WAIT        = 25000,
    parameter WARM_WAIT        = 32,
    parameter REFRESH_INTERVAL = 960,
    parameter READ_CAPTURE     = 4,
    parameter T_RCD            = 3,
    parameter T_RP             = 3,
    parameter T_RRD            = 2,
    parameter T_WR             = 2,
    parameter T_RFC            = 9,
    parameter T_MRD            = 2
) (
    input  wire                 clk,
    input  wire                 reset,
    output reg                  ready,

    // burst commands from the arbiter
    input  wire                 cmd_valid,
    output wire                 cmd_ready,
    input  wire                 cmd_write,
    input  wire [18:0]          cmd_address,
    input  wire [TAG_WIDTH-1:0] cmd_tag,

    // write data, one word a cycle while a select bit is set, taken the
    // cycle after
    output reg  [NUM_WRITE-1:0] write_pull_select,
    output reg                  write_pull_last,
    input  wire [31:0]          write_data,
    input  wire                 write_mask,

    // read data
    output reg                  read_valid,
    output reg                  read_last,
    output reg  [TAG_WIDTH-1:0] read_tag,
    output reg  [31:0]          read_data,

    // PHY
    output reg                  phy_cke,
    output reg                  phy_cs_n,
    output reg                  phy_ras_n,
    output reg                  phy_cas_n,
    output reg                  phy_we_n,
    output reg  [1:0]           phy_ba,
    output reg  [11:0]          phy_addr,
    output reg  [3:0]           phy_dqm,
    output reg  [31:0]          phy_dq_out,
    output reg                  phy_dq_oe,
    input  wire [31:0]          phy_dq_in
);

    // ========================================================================
    // Constants
    // ========================================================================
    // Commands as {cs_n, ras_n, cas_n, we_n}
    localparam [3:0] CMD_NOP       = 4'b0111;
    localparam [3:0] CMD_ACTIVE    = 4'b0011;
    localparam [3:0] CMD_READ      = 4'b0101;
    localparam [3:0] CMD_WRITE     = 4'b0100;
    localparam [3:0] CMD_PRECHARGE = 4'b0010;
    localparam [3:0] CMD_REFRESH   = 4'b0001;
    localparam [3:0] CMD_MODE      = 4'b0000;
    localparam [3:0] CMD_INHIBIT   = 4'b1111;

    // Burst length 8, sequential, CAS latency 3, burst writes
    localparam [11:0] MODE_WORD    = 12'b00_0_00_011_0_011;

    // Cycles from one decision to the next allowed one. A counter loaded
    // with N - 1 reaches zero N cycles after the decision.
    localparam BURST_GAP       = 16;
    localparam READ_TO_WRITE   = 20;
    localparam READ_REOPEN     = 8 + T_RP;
    localparam WRITE_REOPEN    = 7 + T_WR + T_RP;
    localparam READ_PIPE       = 4 + READ_CAPTURE;

    localparam INIT_BITS       = $clog2(INIT_WAIT + 1);
    localparam REFRESH_BITS    = $clog2(REFRESH_INTERVAL + 1);

    // Initialization states
    localparam [2:0] INIT_POWER     = 3'd0;
    localparam [2:0] INIT_PRECHARGE = 3'd1;
    localparam [2:0] INIT_REFRESH1  = 3'd2;
    localparam [2:0] INIT_REFRESH2  = 3'd3;
    localparam [2:0] INIT_MODE      = 3'd4;
    localparam [2:0] INIT_SETTLE    = 3'd5;
    localparam [2:0] INIT_DONE      = 3'd6;

    // ========================================================================
    // Scheduler state
    // ========================================================================
    reg  [2:0]              init_state;
    reg  [INIT_BITS-1:0]    init_count;

    // Set by the first initialization and cleared only by configuration.
    // A later reset of the domain may leave a row open, so the sequence
    // then starts after a short wait for the command in flight instead of
    // the power-up wait, which would exceed the maximum row open time.
    // Both ends of the wait are flags taken from the count as it is
    // decremented, so no compare of the count lies in the state decode.
    localparam [INIT_BITS-1:0] WARM_LAST = INIT_WAIT - WARM_WAIT;

    reg                     initialized_once;
    reg                     count_zero;
    reg                     count_warm;
    wire                    warm_done = initialized_once && count_warm;

    reg  [REFRESH_BITS-1:0] refresh_count;
    reg                     refresh_pending;

    // look-ahead burst
    reg                     next_valid;
    reg                     next_open;
    reg                     next_write;
    reg  [1:0]              next_bank;
    reg  [11:0]             next_row;
    reg  [4:0]              next_column;
    reg  [TAG_WIDTH-1:0]    next_tag;

    // burst in transfer
    reg                     current_busy;
    reg                     current_write;
    reg  [1:0]              current_bank;
    reg  [4:0]              current_column;
    reg  [TAG_WIDTH-1:0]    current_tag;

    // Timers count down to zero. Each has a flag that is registered one
    // cycle ahead from the count, so no compare sits in the decision path.
    reg  [3:0]              hold_wait;
    reg  [2:0]              second_wait;
    reg  [1:0]              activate_wait;
    reg  [1:0]              rcd_wait;
    reg  [4:0]              read_column_wait;
    reg  [4:0]              write_column_wait;
    reg  [15:0]             bank_wait;
    reg                     hold_done;
    reg                     second_done;
    reg                     activate_done;
    reg                     rcd_done;
    reg                     read_column_done;
    reg                     write_column_done;
    reg  [3:0]              bank_done;
    reg  [3:0]              bank_open;

    wire [3:0] bank_ready = bank_done & ~bank_open;
    wire       banks_idle = (bank_ready == 4'b1111);

    // ========================================================================
    // Decision
    // ========================================================================
    // A row of the look-ahead burst is open only while the burst is valid,
    // so the open flag stands for both.
    wire second_due   = current_busy && second_done;

    wire first_due    = next_open && rcd_done
                     && (next_write ? write_column_done : read_column_done);

    wire activate_due = next_valid && !next_open && !refresh_pending
                     && activate_done && hold_done && bank_ready[next_bank];

    wire refresh_due  = refresh_pending && !next_open && !current_busy
                     && banks_idle && hold_done;

    wire running      = ready;

    assign cmd_ready  = running && !next_valid;

    // ========================================================================
    // Command stage
    // ========================================================================
    reg  [3:0]  stage_command;
    reg  [1:0]  stage_bank;
    reg  [11:0] stage_address;

    // Decisions of the running controller, one-hot, with copies of their
    // operands. The delay register builds the command from them, so the
    // decision feeds only single flags and not the command fields.
    reg         stage_second;
    reg         stage_first;
    reg         stage_activate;
    reg         stage_refresh;
    reg         stage_current_write;
    reg  [1:0]  stage_current_bank;
    reg  [4:0]  stage_current_column;
    reg         stage_next_write;
    reg  [1:0]  stage_next_bank;
    reg  [4:0]  stage_next_column;
    reg  [11:0] stage_next_row;
    reg  [4:0]  pull_count;
    reg         write_pull;
    reg  [3:0]  delay_command;
    reg  [1:0]  delay_bank;
    reg  [11:0] delay_address;
    reg         delay_pull;
    reg         delay_mask_all;
    reg         stage_mask_all;

    integer b;

    always @(posedge clk or posedge reset)
        if (reset) begin
            ready             <= 1'b0;
            init_state        <= INIT_POWER;
            init_count        <= INIT_WAIT[INIT_BITS-1:0];
            count_zero        <= (INIT_WAIT == 0);
            count_warm        <= (INIT_WAIT <= INIT_WAIT - WARM_WAIT);
            refresh_count     <= REFRESH_INTERVAL[REFRESH_BITS-1:0] - 1'b1;
            refresh_pending   <= 1'b0;
            next_valid        <= 1'b0;
            next_open         <= 1'b0;
            next_write        <= 1'b0;
            next_bank         <= 2'd0;
            next_row          <= 12'd0;
            next_column       <= 5'd0;
            next_tag          <= {TAG_WIDTH{1'b0}};
            current_busy      <= 1'b0;
            current_write     <= 1'b0;
            current_bank      <= 2'd0;
            current_column    <= 5'd0;
            current_tag       <= {TAG_WIDTH{1'b0}};
            hold_wait         <= 4'd0;
            second_wait       <= 3'd0;
            activate_wait     <= 2'd0;
            rcd_wait          <= 2'd0;
            read_column_wait  <= 5'd0;
            write_column_wait <= 5'd0;
            bank_wait         <= 16'd0;
            hold_done         <= 1'b1;
            second_done       <= 1'b1;
            activate_done     <= 1'b1;
            rcd_done          <= 1'b1;
            read_column_done  <= 1'b1;
            write_column_done <= 1'b1;
            bank_done         <= 4'b1111;
            bank_open         <= 4'b0000;
            stage_command     <= CMD_INHIBIT;
            stage_bank        <= 2'd0;
            stage_address     <= 12'd0;
            stage_mask_all    <= 1'b1;
            stage_second      <= 1'b0;
            stage_first       <= 1'b0;
            stage_activate    <= 1'b0;
            stage_refresh     <= 1'b0;
        end else begin
            // timers, overridden below where a command loads them
            if (hold_wait != 4'd0)         hold_wait         <= hold_wait - 1'b1;
            if (second_wait != 3'd0)       second_wait       <= second_wait - 1'b1;
            if (activate_wait != 2'd0)     activate_wait     <= activate_wait - 1'b1;
            if (rcd_wait != 2'd0)          rcd_wait          <= rcd_wait - 1'b1;
            if (read_column_wait != 5'd0)  read_column_wait  <= read_column_wait - 1'b1;
            if (write_column_wait != 5'd0) write_column_wait <= write_column_wait - 1'b1;
            hold_done         <= (hold_wait <= 4'd1);
            second_done       <= (second_wait <= 3'd1);
            activate_done     <= (activate_wait <= 2'd1);
            rcd_done          <= (rcd_wait <= 2'd1);
            read_column_done  <= (read_column_wait <= 5'd1);
            write_column_done <= (write_column_wait <= 5'd1);
            for (b = 0; b < 4; b = b + 1) begin
                if (bank_wait[b*4 +: 4] != 4'd0)
                    bank_wait[b*4 +: 4] <= bank_wait[b*4 +: 4] - 1'b1;
                bank_done[b] <= (bank_wait[b*4 +: 4] <= 4'd1);
            end

            // refresh interval
            if (running) begin
                if (refresh_count == {REFRESH_BITS{1'b0}}) begin
                    refresh_count   <= REFRESH_INTERVAL[REFRESH_BITS-1:0] - 1'b1;
                    refresh_pending <= 1'b1;
                end else
                    refresh_count <= refresh_count - 1'b1;
            end

            // burst intake
            if (cmd_valid && cmd_ready) begin
                next_valid  <= 1'b1;
                next_open   <= 1'b0;
                next_write  <= cmd_write;
                next_bank   <= cmd_address[6:5];
                next_row    <= cmd_address[18:7];
                next_column <= cmd_address[4:0];
                next_tag    <= cmd_tag;
            end

            stage_command  <= CMD_NOP;
            stage_bank     <= 2'd0;
            stage_address  <= 12'd0;
            stage_second   <= 1'b0;
            stage_first    <= 1'b0;
            stage_activate <= 1'b0;
            stage_refresh  <= 1'b0;

            if (running) begin
                    // second column command of the burst in transfer
                    if (second_due) begin
                        stage_second      <= 1'b1;
                        current_busy      <= 1'b0;
                        for (b = 0; b < 4; b = b + 1)
                            if (current_bank == b[1:0]) begin
                                bank_open[b]         <= 1'b0;
                                bank_wait[b*4 +: 4]  <= current_write ? WRITE_REOPEN - 1
                                                                      : READ_REOPEN - 1;
                                bank_done[b]         <= 1'b0;
                            end

                    // first column command of the look-ahead burst
                    end else if (first_due) begin
                        stage_first       <= 1'b1;
                        next_valid        <= 1'b0;
                        next_open         <= 1'b0;
                        current_busy      <= 1'b1;
                        current_write     <= next_write;
                        current_bank      <= next_bank;
                        current_column    <= next_column;
                        current_tag       <= next_tag;
                        second_wait       <= 3'd7;
                        second_done       <= 1'b0;
                        read_column_wait  <= BURST_GAP - 1;
                        read_column_done  <= 1'b0;
                        write_column_wait <= next_write ? BURST_GAP - 1 : READ_TO_WRITE - 1;
                        write_column_done <= 1'b0;

                    // row activation ahead of the data phase
                    end else if (activate_due) begin
                        stage_activate    <= 1'b1;
                        next_open         <= 1'b1;
                        for (b = 0; b < 4; b = b + 1)
                            if (next_bank == b[1:0])
                                bank_open[b] <= 1'b1;
                        activate_wait     <= T_RRD - 1;
                        activate_done     <= (T_RRD <= 1);
                        rcd_wait          <= T_RCD - 1;
                        rcd_done          <= (T_RCD <= 1);

                    end else if (refresh_due) begin
                        stage_refresh     <= 1'b1;
                        refresh_pending   <= 1'b0;
                        hold_wait         <= T_RFC - 1;
                        hold_done         <= (T_RFC <= 1);
                    end
            end else begin
                case (init_state)
                    // power-up wait with command inhibit
                    INIT_POWER: begin
                        stage_command <= CMD_INHIBIT;
                        if (count_zero || warm_done)
                            init_state <= INIT_PRECHARGE;
                        else begin
                            init_count <= init_count - 1'b1;
                            count_zero <= (init_count == 1);
                            count_warm <= (init_count <= WARM_LAST + 1'b1);
                        end
                    end

                    INIT_PRECHARGE: begin
                        stage_command     <= CMD_PRECHARGE;
                        stage_address[10] <= 1'b1;
                        hold_wait         <= T_RP - 1;
                        hold_done         <= (T_RP <= 1);
                        init_state        <= INIT_REFRESH1;
                    end

                    INIT_REFRESH1, INIT_REFRESH2:
                        if (hold_done) begin
                            stage_command <= CMD_REFRESH;
                            hold_wait     <= T_RFC - 1;
                            hold_done     <= (T_RFC <= 1);
                            init_state    <= init_state + 1'b1;
                        end

                    INIT_MODE:
                        if (hold_done) begin
                            stage_command <= CMD_MODE;
                            stage_address <= MODE_WORD;
                            hold_wait     <= T_MRD - 1;
                            hold_done     <= (T_MRD <= 1);
                            init_state    <= INIT_SETTLE;
                        end

                    INIT_SETTLE:
                        if (hold_done) begin
                            init_state     <= INIT_DONE;
                            ready          <= 1'b1;
                            stage_mask_all <= 1'b0;
                        end

                    default: ;
                endcase
            end
        end

    // operands of the staged decision
    always @(posedge clk) begin
        stage_current_write  <= current_write;
        stage_current_bank   <= current_bank;
        stage_current_column <= current_column;
        stage_next_write     <= next_write;
        stage_next_bank      <= next_bank;
        stage_next_column    <= next_column;
        stage_next_row       <= next_row;
    end

    // first initialization, no reset
    initial
        initialized_once = 1'b0;

    always @(posedge clk)
        if (init_state == INIT_SETTLE)
            initialized_once <= 1'b1;

    // ========================================================================
    // Write data pull
    // ========================================================================
    wire [NUM_WRITE-1:0] next_select;

    genvar g;
    generate
        for (g = 0; g < NUM_WRITE; g = g + 1) begin : select_decode
            localparam integer         TAG_VALUE = g;
            localparam [TAG_WIDTH-1:0] PORT_TAG  = TAG_VALUE[TAG_WIDTH-1:0];
            assign next_select[g] = (next_tag == PORT_TAG);
        end
    endgenerate

    // Words are pulled two cycles ahead of the output register. The arbiter
    // registers the FIFO heads in between, so each word reaches phy_dq_out
    // together with its command.
    always @(posedge clk or posedge reset)
        if (reset) begin
            pull_count        <= 5'd0;
            write_pull        <= 1'b0;
            write_pull_last   <= 1'b0;
            write_pull_select <= {NUM_WRITE{1'b0}};
        end else begin
            if (running && !second_due && first_due && next_write) begin
                pull_count        <= 5'd15;
                write_pull        <= 1'b1;
                write_pull_select <= next_select;
            end else if (pull_count != 5'd0) begin
                pull_count        <= pull_count - 1'b1;
                write_pull        <= 1'b1;
            end else begin
                write_pull        <= 1'b0;
                write_pull_select <= {NUM_WRITE{1'b0}};
            end

            write_pull_last <= (pull_count == 5'd1);
        end

    // ========================================================================
    // Output register
    // ========================================================================
    always @(posedge clk or posedge reset)
        if (reset) begin
            delay_command  <= CMD_INHIBIT;
            delay_bank     <= 2'd0;
            delay_address  <= 12'd0;
            delay_pull     <= 1'b0;
            delay_mask_all <= 1'b1;
            phy_cke        <= 1'b1;
            phy_cs_n       <= 1'b1;
            phy_ras_n      <= 1'b1;
            phy_cas_n      <= 1'b1;
            phy_we_n       <= 1'b1;
            phy_ba         <= 2'd0;
            phy_addr       <= 12'd0;
            phy_dqm        <= 4'b1111;
            phy_dq_out     <= 32'd0;
            phy_dq_oe      <= 1'b0;
        end else begin
            delay_command  <= stage_second   ? (stage_current_write ? CMD_WRITE : CMD_READ)
                            : stage_first    ? (stage_next_write ? CMD_WRITE : CMD_READ)
                            : stage_activate ? CMD_ACTIVE
                            : stage_refresh  ? CMD_REFRESH
                            :                  stage_command;
            delay_bank     <= stage_second                  ? stage_current_bank
                            : stage_first || stage_activate ? stage_next_bank
                            :                                 stage_bank;
            delay_address  <= stage_second   ? {1'b0, 1'b1, 1'b0, stage_current_column, 4'b1000}
                            : stage_first    ? {1'b0, 1'b0, 1'b0, stage_next_column, 4'b0000}
                            : stage_activate ? stage_next_row
                            :                  stage_address;
            delay_pull     <= write_pull;
            delay_mask_all <= stage_mask_all;

            phy_cke        <= 1'b1;
            {phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n} <= delay_command;
            phy_ba         <= delay_bank;
            phy_addr       <= delay_address;
            phy_dq_out     <= write_data;
            phy_dq_oe      <= delay_pull;
            phy_dqm        <= {4{delay_mask_all || (delay_pull && write_mask)}};
        end

    // ========================================================================
    // Read capture
    // ========================================================================
    // A READ decided in cycle t reaches the pins from the PHY register at
    // t + 4 and its first word leaves the PHY input register READ_CAPTURE
    // cycles later. The pipe marks that cycle for each column command.
    reg  [READ_PIPE-1:0] read_pipe;
    reg  [READ_PIPE-1:0] read_pipe_half;
    reg  [READ_PIPE*TAG_WIDTH-1:0] read_pipe_tag;
    reg  [2:0]           read_beats;
    reg                  read_half;

    wire issue_read = running && (second_due ? !current_write
                                             : (first_due && !next_write));

    always @(posedge clk or posedge reset)
        if (reset) begin
            read_pipe      <= {READ_PIPE{1'b0}};
            read_pipe_half <= {READ_PIPE{1'b0}};
            read_pipe_tag  <= {(READ_PIPE*TAG_WIDTH){1'b0}};
        end else begin
            read_pipe      <= {read_pipe[READ_PIPE-2:0], issue_read};
            read_pipe_half <= {read_pipe_half[READ_PIPE-2:0], second_due};
            read_pipe_tag  <= {read_pipe_tag[(READ_PIPE-1)*TAG_WIDTH-1:0],
                               second_due ? current_tag : next_tag};
        end

    always @(posedge clk or posedge reset)
        if (reset) begin
            read_beats <= 3'd0;
            read_half  <= 1'b0;
            read_valid <= 1'b0;
            read_last  <= 1'b0;
            read_tag   <= {TAG_WIDTH{1'b0}};
            read_data  <= 32'd0;
        end else begin
            read_data <= phy_dq_in;
            read_last <= 1'b0;
            if (read_pipe[READ_PIPE-1]) begin
                read_beats <= 3'd7;
                read_half  <= read_pipe_half[READ_PIPE-1];
                read_tag   <= read_pipe_tag[(READ_PIPE-1)*TAG_WIDTH +: TAG_WIDTH];
                read_valid <= 1'b1;
            end else if (read_beats != 3'd0) begin
                read_beats <= read_beats - 1'b1;
                read_valid <= 1'b1;
                read_last  <= read_half && (read_beats == 3'd1);
            end else
                read_valid <= 1'b0;
        end

endmodule

`default_nettype wire
