// ==============================================================
// apb_regs.sv
// APB registers, fault line and core crossings
// ==============================================================

module apb_regs #(
    parameter int LOG_BANKS = 8
) (
    input  logic         pclk,
    // The synchronized resets also clear the synchronizer stages of their
    // own domain asynchronously, which their synchronous release allows.
    /* verilator lint_off SYNCASYNCNET */
    input  logic         apb_rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    // Address bits 1:0 and data bits above the fields are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,
    output logic         fault,

    input  logic         core_arst_n,
    input  logic         clk_core,
    input  logic         clk_core_free,
    /* verilator lint_off SYNCASYNCNET */
    input  logic         core_rst_n,
    /* verilator lint_on SYNCASYNCNET */

    output logic [5:0]   cfg_timeout,
    output logic [11:0]  cfg_prescale,

    input  logic         core_frozen,
    input  logic         core_link_up,
    input  logic         core_partner_up,
    input  logic [6:0]   core_credits_held,
    input  logic [6:0]   core_hold_used,
    input  logic [4:0]   core_fault_cause,
    input  logic [2:0]   core_fault_master,
    input  logic [8:0]   core_fault_tag,
    input  logic         core_fault_info_valid,

    output logic [2:0]   core_master_sel,
    input  logic [8:0]   core_count_captured,
    input  logic [8:0]   core_count_matched,
    input  logic [8:0]   core_count_confirmed,
    input  logic [8:0]   core_count_released,

    output logic         core_readout_req,
    output logic [3:0]   core_readout_bank,
    output logic [7:0]   core_readout_row,
    input  logic         core_readout_done,
    input  logic [255:0] core_readout_data,
    output logic         core_busy
);

    // ----------------------------------------------------------
    // Register map
    // ----------------------------------------------------------

    localparam logic [11:0] ADDR_ID         = 12'h000;
    localparam logic [11:0] ADDR_HWCFG      = 12'h004;
    localparam logic [11:0] ADDR_TIMEOUT    = 12'h010;
    localparam logic [11:0] ADDR_PRESCALE   = 12'h014;
    localparam logic [11:0] ADDR_STATUS     = 12'h020;
    localparam logic [11:0] ADDR_FAULT      = 12'h024;
    localparam logic [11:0] ADDR_FAULT_INFO = 12'h028;
    localparam logic [11:0] ADDR_MASTER_SEL = 12'h030;
    localparam logic [11:0] ADDR_COUNT_A    = 12'h034;
    localparam logic [11:0] ADDR_COUNT_B    = 12'h038;
    localparam logic [11:0] ADDR_LOG_ADDR   = 12'h040;
    localparam logic [11:0] ADDR_LOG_STATUS = 12'h044;
    localparam logic [11:0] ADDR_LOG_DATA0  = 12'h060;

    localparam logic [31:0] ID_VALUE        = 32'h574C_4202;
    localparam logic [31:0] HWCFG_VALUE     = {8'd0, 8'd32, 8'd64, 4'd0, 4'(LOG_BANKS)};
    localparam logic [5:0]  TIMEOUT_RESET   = 6'h3F;
    localparam logic [11:0] PRESCALE_RESET  = 12'h429;

    // Core cycles between a new core_master_sel and the count snapshot
    localparam logic [1:0]  COUNT_SETTLE    = 2'd3;

    // ----------------------------------------------------------
    // Fault line and core reset seen from PCLK
    // ----------------------------------------------------------

    logic frozen_at_pclk;
    logic core_up;
    logic fault_q;

    // Reset by the core reset alone, so that an APB reset during a freeze
    // never drops the fault line.
    sync_bits #(
        .WIDTH (1)
    ) u_frozen_sync (
        .clk    (pclk),
        .arst_n (core_arst_n),
        .d      (core_frozen),
        .q      (frozen_at_pclk)
    );

    always_ff @(posedge pclk or negedge core_arst_n) begin
        if (!core_arst_n)
            fault_q <= 1'b0;
        else
            fault_q <= frozen_at_pclk;
    end

    assign fault = fault_q;

    sync_bits #(
        .WIDTH (1)
    ) u_core_up_sync (
        .clk    (pclk),
        .arst_n (core_arst_n),
        .d      (1'b1),
        .q      (core_up)
    );

    // ----------------------------------------------------------
    // Handshake synchronizers
    // ----------------------------------------------------------

    logic snap_req_q;
    logic cfg_req_q;
    logic log_req_q;
    logic snap_ack_q;
    logic cfg_ack_q;
    logic log_ack_q;
    logic snap_req_at_core;
    logic cfg_req_at_core;
    logic log_req_at_core;
    logic snap_ack_at_pclk;
    logic cfg_ack_at_pclk;
    logic log_ack_at_pclk;

    sync_bits #(
        .WIDTH (1)
    ) u_snap_req_sync (
        .clk    (clk_core_free),
        .arst_n (core_rst_n),
        .d      (snap_req_q),
        .q      (snap_req_at_core)
    );

    sync_bits #(
        .WIDTH (1)
    ) u_cfg_req_sync (
        .clk    (clk_core_free),
        .arst_n (core_rst_n),
        .d      (cfg_req_q),
        .q      (cfg_req_at_core)
    );

    sync_bits #(
        .WIDTH (1)
    ) u_log_req_sync (
        .clk    (clk_core_free),
        .arst_n (core_rst_n),
        .d      (log_req_q),
        .q      (log_req_at_core)
    );

    sync_bits #(
        .WIDTH (1)
    ) u_snap_ack_sync (
        .clk    (pclk),
        .arst_n (apb_rst_n),
        .d      (snap_ack_q),
        .q      (snap_ack_at_pclk)
    );

    sync_bits #(
        .WIDTH (1)
    ) u_cfg_ack_sync (
        .clk    (pclk),
        .arst_n (apb_rst_n),
        .d      (cfg_ack_q),
        .q      (cfg_ack_at_pclk)
    );

    sync_bits #(
        .WIDTH (1)
    ) u_log_ack_sync (
        .clk    (pclk),
        .arst_n (apb_rst_n),
        .d      (log_ack_q),
        .q      (log_ack_at_pclk)
    );

    // ----------------------------------------------------------
    // PCLK side
    // ----------------------------------------------------------

    typedef enum logic [1:0] {
        ST_IDLE,
        ST_SNAPSHOT,
        ST_CONFIG,
        ST_READOUT
    } state_t;

    state_t       state_q;
    logic [5:0]   timeout_q;
    logic [11:0]  prescale_q;
    logic [2:0]   master_sel_q;
    logic [11:0]  log_addr_q;
    logic         log_valid_q;
    logic         log_pending_q;
    logic         cfg_pending_q;
    logic [31:0]  prdata_q;
    logic         pready_q;
    logic         pslverr_q;

    logic [11:0]  address;
    logic         start;
    logic         core_register;
    logic         log_data_register;
    logic [2:0]   log_data_word;
    logic         bank_valid;
    logic         snap_idle;
    logic         cfg_idle;
    logic         log_idle;
    logic [31:0]  local_read;
    logic         local_error;
    logic [31:0]  core_read;

    logic         snap_frozen_q;
    logic         snap_link_up_q;
    logic         snap_partner_up_q;
    logic [6:0]   snap_credits_q;
    logic [6:0]   snap_hold_used_q;
    logic [4:0]   snap_cause_q;
    logic [2:0]   snap_fault_master_q;
    logic [8:0]   snap_fault_tag_q;
    logic         snap_fault_valid_q;
    logic [8:0]   snap_captured_q;
    logic [8:0]   snap_matched_q;
    logic [8:0]   snap_confirmed_q;
    logic [8:0]   snap_released_q;
    logic [255:0] readout_data_q;

    assign address           = {apb_paddr[11:2], 2'b00};
    assign start             = apb_psel & ~(apb_penable & pready_q);
    assign log_data_register = address[11:5] == ADDR_LOG_DATA0[11:5];
    assign log_data_word     = address[4:2];
    assign bank_valid        = 32'(apb_pwdata[11:8]) < LOG_BANKS;

    assign snap_idle = ~snap_req_q & ~snap_ack_at_pclk;
    assign cfg_idle  = ~cfg_req_q & ~cfg_ack_at_pclk;
    assign log_idle  = ~log_req_q & ~log_ack_at_pclk;

    always_comb begin
        case (address)
            ADDR_STATUS,
            ADDR_FAULT,
            ADDR_FAULT_INFO,
            ADDR_COUNT_A,
            ADDR_COUNT_B:    core_register = 1'b1;
            default:         core_register = 1'b0;
        endcase
    end

    // Registers held on the PCLK side, and the core registers as they read
    // while the core is in reset. LOG_DATA comes from the core-side readout
    // register, which is stable while log_valid_q is set.
    always_comb begin
        local_read  = '0;
        local_error = 1'b0;
        case (address)
            ADDR_ID:         local_read = ID_VALUE;
            ADDR_HWCFG:      local_read = HWCFG_VALUE;
            ADDR_TIMEOUT:    local_read = {26'd0, timeout_q};
            ADDR_PRESCALE:   local_read = {20'd0, prescale_q};
            ADDR_MASTER_SEL: local_read = {29'd0, master_sel_q};
            ADDR_LOG_ADDR:   local_read = {20'd0, log_addr_q};
            ADDR_LOG_STATUS: local_read = {30'd0, log_pending_q | log_req_q, log_valid_q};
            ADDR_STATUS:     local_read = 32'h0000_0008;
            ADDR_FAULT,
            ADDR_FAULT_INFO,
            ADDR_COUNT_A,
            ADDR_COUNT_B:    local_error = 1'b1;
            default: begin
                if (log_data_register)
                    local_read = log_valid_q ? readout_data_q[32*log_data_word +: 32] : 32'd0;
                else
                    local_error = 1'b1;
            end
        endcase
    end

    // Registers read from the core snapshot
    always_comb begin
        case (address)
            ADDR_STATUS:     core_read = {9'd0, snap_hold_used_q, 1'b0, snap_credits_q,
                                          5'd0, snap_partner_up_q, snap_link_up_q, snap_frozen_q};
            ADDR_FAULT:      core_read = {27'd0, snap_cause_q};
            ADDR_FAULT_INFO: core_read = {snap_fault_valid_q, 18'd0, snap_fault_tag_q,
                                          1'b0, snap_fault_master_q};
            ADDR_COUNT_A:    core_read = {7'd0, snap_matched_q, 7'd0, snap_captured_q};
            ADDR_COUNT_B:    core_read = {7'd0, snap_released_q, 7'd0, snap_confirmed_q};
            default:         core_read = '0;
        endcase
    end

    always_ff @(posedge pclk) begin
        if (!apb_rst_n) begin
            state_q       <= ST_IDLE;
            timeout_q     <= TIMEOUT_RESET;
            prescale_q    <= PRESCALE_RESET;
            master_sel_q  <= '0;
            log_addr_q    <= '0;
            log_valid_q   <= 1'b0;
            log_pending_q <= 1'b0;
            cfg_pending_q <= 1'b0;
            snap_req_q    <= 1'b0;
            cfg_req_q     <= 1'b0;
            log_req_q     <= 1'b0;
            prdata_q      <= '0;
            pready_q      <= 1'b0;
            pslverr_q     <= 1'b0;
        end else begin
            prdata_q  <= '0;
            pready_q  <= 1'b0;
            pslverr_q <= 1'b0;

            // Requests are raised a cycle after their data, and only once
            // the core is up and the previous handshake has returned to idle.
            // The copy stays pending while the core is in reset, so that
            // the core takes both registers again once it is seen up.
            if (!core_up) begin
                cfg_req_q     <= 1'b0;
                cfg_pending_q <= 1'b1;
            end else if (cfg_req_q & cfg_ack_at_pclk)
                cfg_req_q <= 1'b0;
            else if (cfg_pending_q & cfg_idle & (state_q != ST_CONFIG)) begin
                cfg_req_q     <= 1'b1;
                cfg_pending_q <= 1'b0;
            end

            if (!core_up) begin
                log_req_q     <= 1'b0;
                log_pending_q <= 1'b0;
            end else if (log_req_q & log_ack_at_pclk) begin
                log_req_q   <= 1'b0;
                log_valid_q <= 1'b1;
            end else if (log_pending_q & log_idle) begin
                log_req_q     <= 1'b1;
                log_pending_q <= 1'b0;
            end

            case (state_q)
                ST_IDLE: begin
                    // A transfer starts on its setup phase, or on an access
                    // phase still unanswered, whose setup phase the
                    // synchronized APB reset hid.
                    if (start & apb_pwrite) begin
                        case (address)
                            ADDR_TIMEOUT,
                            ADDR_PRESCALE:   state_q <= ST_CONFIG;
                            ADDR_LOG_ADDR: begin
                                if (fault_q & bank_valid) begin
                                    state_q <= ST_READOUT;
                                end else begin
                                    pready_q  <= 1'b1;
                                    pslverr_q <= 1'b1;
                                end
                            end
                            ADDR_MASTER_SEL: begin
                                master_sel_q <= apb_pwdata[2:0];
                                pready_q     <= 1'b1;
                            end
                            ADDR_ID,
                            ADDR_HWCFG,
                            ADDR_STATUS,
                            ADDR_FAULT,
                            ADDR_FAULT_INFO,
                            ADDR_COUNT_A,
                            ADDR_COUNT_B,
                            ADDR_LOG_STATUS: pready_q <= 1'b1;
                            default: begin
                                pready_q  <= 1'b1;
                                pslverr_q <= ~log_data_register;
                            end
                        endcase
                    end else if (start) begin
                        if (core_register & core_up) begin
                            state_q <= ST_SNAPSHOT;
                        end else begin
                            prdata_q  <= local_read;
                            pslverr_q <= local_error;
                            pready_q  <= 1'b1;
                        end
                    end
                end

                ST_SNAPSHOT: begin
                    if (!core_up) begin
                        snap_req_q <= 1'b0;
                        prdata_q   <= local_read;
                        pslverr_q  <= local_error;
                        pready_q   <= 1'b1;
                        state_q    <= ST_IDLE;
                    end else if (snap_req_q & snap_ack_at_pclk) begin
                        snap_req_q <= 1'b0;
                        prdata_q   <= core_read;
                        pready_q   <= 1'b1;
                        state_q    <= ST_IDLE;
                    end else if (snap_idle) begin
                        snap_req_q <= 1'b1;
                    end
                end

                // Wait for the previous copy to finish, so that the values
                // seen by the core never change under its request.
                ST_CONFIG: begin
                    if (cfg_idle) begin
                        if (address == ADDR_TIMEOUT)
                            timeout_q <= apb_pwdata[5:0];
                        else
                            prescale_q <= apb_pwdata[11:0];
                        cfg_pending_q <= 1'b1;
                        pready_q      <= 1'b1;
                        state_q       <= ST_IDLE;
                    end
                end

                ST_READOUT: begin
                    if (!fault_q) begin
                        pready_q  <= 1'b1;
                        pslverr_q <= 1'b1;
                        state_q   <= ST_IDLE;
                    end else if (log_idle & ~log_pending_q) begin
                        log_addr_q    <= apb_pwdata[11:0];
                        log_pending_q <= 1'b1;
                        log_valid_q   <= 1'b0;
                        pready_q      <= 1'b1;
                        state_q       <= ST_IDLE;
                    end
                end

                default: state_q <= ST_IDLE;
            endcase
        end
    end

    assign apb_prdata  = prdata_q;
    assign apb_pready  = pready_q & apb_rst_n;
    assign apb_pslverr = pslverr_q;

    // ----------------------------------------------------------
    // Core side: configuration copy
    // ----------------------------------------------------------

    logic [5:0]  cfg_timeout_q;
    logic [11:0] cfg_prescale_q;

    always_ff @(posedge clk_core) begin
        if (!core_rst_n) begin
            cfg_timeout_q  <= TIMEOUT_RESET;
            cfg_prescale_q <= PRESCALE_RESET;
            cfg_ack_q      <= 1'b0;
        end else if (cfg_req_at_core & ~cfg_ack_q) begin
            cfg_timeout_q  <= timeout_q;
            cfg_prescale_q <= prescale_q;
            cfg_ack_q      <= 1'b1;
        end else if (!cfg_req_at_core) begin
            cfg_ack_q      <= 1'b0;
        end
    end

    assign cfg_timeout  = cfg_timeout_q;
    assign cfg_prescale = cfg_prescale_q;

    // ----------------------------------------------------------
    // Core side: status snapshot
    // ----------------------------------------------------------

    logic [2:0] core_master_sel_q;
    logic       snap_busy_q;
    logic [1:0] settle_q;

    always_ff @(posedge clk_core) begin
        if (!core_rst_n) begin
            core_master_sel_q <= '0;
            snap_busy_q       <= 1'b0;
            settle_q          <= '0;
            snap_ack_q        <= 1'b0;
        end else if (snap_busy_q) begin
            settle_q <= settle_q - 2'd1;
            if (settle_q == 2'd0) begin
                snap_busy_q <= 1'b0;
                snap_ack_q  <= 1'b1;
            end
        end else if (snap_req_at_core & ~snap_ack_q) begin
            core_master_sel_q <= master_sel_q;
            snap_busy_q       <= 1'b1;
            settle_q          <= COUNT_SETTLE;
        end else if (!snap_req_at_core) begin
            snap_ack_q <= 1'b0;
        end
    end

    always_ff @(posedge clk_core) begin
        if (snap_busy_q && settle_q == 2'd0) begin
            snap_frozen_q       <= core_frozen;
            snap_link_up_q      <= core_link_up;
            snap_partner_up_q   <= core_partner_up;
            snap_credits_q      <= core_credits_held;
            snap_hold_used_q    <= core_hold_used;
            snap_cause_q        <= core_fault_cause;
            snap_fault_master_q <= core_fault_master;
            snap_fault_tag_q    <= core_fault_tag;
            snap_fault_valid_q  <= core_fault_info_valid;
            snap_captured_q     <= core_count_captured;
            snap_matched_q      <= core_count_matched;
            snap_confirmed_q    <= core_count_confirmed;
            snap_released_q     <= core_count_released;
        end
    end

    assign core_master_sel = core_master_sel_q;

    // ----------------------------------------------------------
    // Core side: log readout
    // ----------------------------------------------------------

    logic       readout_req_q;
    logic       readout_wait_q;
    logic [3:0] readout_bank_q;
    logic [7:0] readout_row_q;

    always_ff @(posedge clk_core) begin
        if (!core_rst_n) begin
            readout_req_q  <= 1'b0;
            readout_wait_q <= 1'b0;
            readout_bank_q <= '0;
            readout_row_q  <= '0;
            log_ack_q      <= 1'b0;
        end else begin
            readout_req_q <= 1'b0;
            if (readout_wait_q) begin
                if (core_readout_done) begin
                    readout_wait_q <= 1'b0;
                    log_ack_q      <= 1'b1;
                end
            end else if (log_req_at_core & ~log_ack_q) begin
                // A core that is no longer frozen has nothing to read out
                if (core_frozen) begin
                    readout_req_q  <= 1'b1;
                    readout_wait_q <= 1'b1;
                    readout_bank_q <= log_addr_q[11:8];
                    readout_row_q  <= log_addr_q[7:0];
                end else begin
                    log_ack_q <= 1'b1;
                end
            end else if (!log_req_at_core) begin
                log_ack_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk_core) begin
        if (readout_wait_q & core_readout_done)
            readout_data_q <= core_readout_data;
    end

    // ----------------------------------------------------------
    // Work for the link gate
    // ----------------------------------------------------------

    // A request that differs from its acknowledge is a level until the
    // core side answers, so it can open the gate a cycle late.
    assign core_busy = (snap_req_at_core ^ snap_ack_q) | (cfg_req_at_core ^ cfg_ack_q) |
                       (log_req_at_core ^ log_ack_q) | snap_busy_q | readout_req_q | readout_wait_q;

    assign core_readout_req  = readout_req_q;
    assign core_readout_bank = readout_bank_q;
    assign core_readout_row  = readout_row_q;

endmodule
