// ==============================================================
// log_store.sv
// Log banks, pointers, arbitration and read buses
// ==============================================================

module log_store #(
    parameter int LOG_BANKS          = 8,
    parameter int COMPARE_USER_WIDTH = 18,
    parameter int RELEASE_USER_WIDTH = 14
) (
    input  logic                            clk_capture,
    input  logic                            clk_retire,
    input  logic [(LOG_BANKS+1)/2-1:0]      clk_bank,
    input  logic                            rst_n,
    input  logic                            test_enable,

    // Capture write, requested in the build cycle
    input  logic                            write_valid,
    input  logic [2:0]                      write_master,
    input  logic [255:0]                    write_data,

    // Compare read port
    input  logic                            compare_valid,
    input  logic [2:0]                      compare_master,
    input  logic [COMPARE_USER_WIDTH-1:0]   compare_user,
    output logic                            compare_ready,
    output logic                            compare_rvalid,
    output logic [255:0]                    compare_rdata,
    output logic [COMPARE_USER_WIDTH-1:0]   compare_ruser,

    // Release read port
    input  logic                            release_valid,
    input  logic [1:0]                      release_kind,
    input  logic [2:0]                      release_master,
    input  logic [3:0]                      release_bank,
    input  logic [7:0]                      release_row,
    input  logic [RELEASE_USER_WIDTH-1:0]   release_user,
    output logic                            release_ready,
    output logic                            release_rvalid,
    output logic [255:0]                    release_rdata,
    output logic [RELEASE_USER_WIDTH-1:0]   release_ruser,
    input  logic                            release_rtake,

    // Oldest unreleased record moves on
    input  logic                            retired_valid,
    input  logic [2:0]                      retired_master,

    // Clock gate terms
    output logic [(LOG_BANKS+1)/2-1:0]      bank_wake,
    output logic                            read_busy
);

    localparam int PAIRS = (LOG_BANKS + 1) / 2;

    localparam logic [1:0] KIND_RELEASE = 2'd0;
    localparam logic [1:0] KIND_SCAN    = 2'd1;

    function automatic logic [3:0] start_bank(input int master_index);
        start_bank = 4'(master_index % LOG_BANKS);
    endfunction

    function automatic logic [3:0] bank_after(input logic [3:0] bank);
        bank_after = (bank == 4'(LOG_BANKS - 1)) ? 4'd0 : bank + 4'd1;
    endfunction

    // ==========================================================
    // Pointers
    // ==========================================================

    // A pointer holds the bank and the row offset of a capture index.
    // The offset steps when the bank comes back to the stripe start.
    logic [3:0]  write_bank      [8];
    logic [4:0]  write_offset    [8];
    logic [3:0]  compare_bank    [8];
    logic [4:0]  compare_offset  [8];
    logic [3:0]  issue_bank      [8];
    logic [4:0]  issue_offset    [8];
    logic [3:0]  retired_bank    [8];
    logic [4:0]  retired_offset  [8];

    logic        compare_accept;
    logic        release_accept;

    assign compare_accept = compare_valid & compare_ready;
    assign release_accept = release_valid & release_ready;

    for (genvar m = 0; m < 8; m++) begin : g_pointer
        localparam logic [3:0] START = start_bank(m);

        logic [3:0] write_bank_next;
        logic [3:0] compare_bank_next;
        logic [3:0] issue_bank_next;
        logic [3:0] retired_bank_next;

        assign write_bank_next   = bank_after(write_bank[m]);
        assign compare_bank_next = bank_after(compare_bank[m]);
        assign issue_bank_next   = bank_after(issue_bank[m]);
        assign retired_bank_next = bank_after(retired_bank[m]);

        always_ff @(posedge clk_capture) begin
            if (!rst_n) begin
                write_bank[m]   <= START;
                write_offset[m] <= '0;
            end else if (write_valid && write_master == 3'(m)) begin
                write_bank[m] <= write_bank_next;
                if (write_bank_next == START)
                    write_offset[m] <= write_offset[m] + 5'd1;
            end
        end

        always_ff @(posedge clk_retire) begin
            if (!rst_n) begin
                compare_bank[m]   <= START;
                compare_offset[m] <= '0;
                issue_bank[m]     <= START;
                issue_offset[m]   <= '0;
                retired_bank[m]   <= START;
                retired_offset[m] <= '0;
            end else begin
                if (compare_accept && compare_master == 3'(m)) begin
                    compare_bank[m] <= compare_bank_next;
                    if (compare_bank_next == START)
                        compare_offset[m] <= compare_offset[m] + 5'd1;
                end
                if (release_accept && release_kind == KIND_RELEASE && release_master == 3'(m)) begin
                    issue_bank[m] <= issue_bank_next;
                    if (issue_bank_next == START)
                        issue_offset[m] <= issue_offset[m] + 5'd1;
                end
                if (retired_valid && retired_master == 3'(m)) begin
                    retired_bank[m] <= retired_bank_next;
                    if (retired_bank_next == START)
                        retired_offset[m] <= retired_offset[m] + 5'd1;
                end
            end
        end
    end

    // ==========================================================
    // Request registers
    // ==========================================================

    logic [3:0]                     write_target_bank;
    logic [7:0]                     write_target_row;
    logic [3:0]                     compare_target_bank;
    logic [7:0]                     compare_target_row;
    logic [3:0]                     release_target_bank;
    logic [7:0]                     release_target_row;

    logic                           write_pending;
    logic [3:0]                     write_req_bank;
    logic [7:0]                     write_req_row;
    logic                           compare_pending;
    logic [3:0]                     compare_req_bank;
    logic [7:0]                     compare_req_row;
    logic [COMPARE_USER_WIDTH-1:0]  compare_req_user;
    logic                           release_pending;
    logic [3:0]                     release_req_bank;
    logic [7:0]                     release_req_row;
    logic [RELEASE_USER_WIDTH-1:0]  release_req_user;

    logic                           compare_grant;
    logic                           release_grant;

    assign write_target_bank   = write_bank[write_master];
    assign write_target_row    = {write_master, write_offset[write_master]};
    assign compare_target_bank = compare_bank[compare_master];
    assign compare_target_row  = {compare_master, compare_offset[compare_master]};

    always_comb begin
        case (release_kind)
            KIND_RELEASE: begin
                release_target_bank = issue_bank[release_master];
                release_target_row  = {release_master, issue_offset[release_master]};
            end
            KIND_SCAN: begin
                release_target_bank = retired_bank[release_master];
                release_target_row  = {release_master, retired_offset[release_master]};
            end
            default: begin
                release_target_bank = release_bank;
                release_target_row  = release_row;
            end
        endcase
    end

    always_ff @(posedge clk_capture) begin
        if (!rst_n)
            write_pending <= 1'b0;
        else
            write_pending <= write_valid;
        if (write_valid) begin
            write_req_bank <= write_target_bank;
            write_req_row  <= write_target_row;
        end
    end

    always_ff @(posedge clk_retire) begin
        if (!rst_n) begin
            compare_pending <= 1'b0;
            release_pending <= 1'b0;
        end else begin
            if (compare_accept)
                compare_pending <= 1'b1;
            else if (compare_grant)
                compare_pending <= 1'b0;
            if (release_accept)
                release_pending <= 1'b1;
            else if (release_grant)
                release_pending <= 1'b0;
        end
        if (compare_accept) begin
            compare_req_bank <= compare_target_bank;
            compare_req_row  <= compare_target_row;
            compare_req_user <= compare_user;
        end
        if (release_accept) begin
            release_req_bank <= release_target_bank;
            release_req_row  <= release_target_row;
            release_req_user <= release_user;
        end
    end

    // ==========================================================
    // Bank arbitration
    // ==========================================================

    // The capture write always wins. A read that loses finds its bank
    // free in the next cycle, because capture writes at most every
    // second cycle.
    logic write_hits_compare;
    logic write_hits_release;
    logic compare_hits_release;

    assign write_hits_compare   = write_pending & (write_req_bank == compare_req_bank);
    assign write_hits_release   = write_pending & (write_req_bank == release_req_bank);
    assign compare_hits_release = compare_pending & (compare_req_bank == release_req_bank);

    assign compare_grant = compare_pending & ~write_hits_compare;
    assign release_grant = release_pending & ~write_hits_release & ~compare_hits_release;

    assign compare_ready = ~compare_pending | compare_grant;
    assign release_ready = ~release_pending | release_grant;

    // ==========================================================
    // Banks
    // ==========================================================

    logic [LOG_BANKS-1:0]  write_select;
    logic [LOG_BANKS-1:0]  compare_select;
    logic [LOG_BANKS-1:0]  release_select;
    logic [255:0]          bank_rdata [LOG_BANKS];

    for (genvar b = 0; b < LOG_BANKS; b++) begin : g_bank
        logic        bank_ce;
        logic        bank_we;
        logic [7:0]  bank_addr;

        assign write_select[b]   = write_pending & (write_req_bank == 4'(b));
        assign compare_select[b] = compare_grant & (compare_req_bank == 4'(b));
        assign release_select[b] = release_grant & (release_req_bank == 4'(b));

        always_ff @(posedge clk_bank[b / 2]) begin
            if (!rst_n)
                bank_ce <= 1'b0;
            else
                bank_ce <= write_select[b] | compare_select[b] | release_select[b];
            bank_we <= write_select[b];
            if (write_select[b])
                bank_addr <= write_req_row;
            else if (compare_select[b])
                bank_addr <= compare_req_row;
            else
                bank_addr <= release_req_row;
        end

        // The macro sees only the edges of its own accesses. Its chip
        // enable register is the gate's enable, so each access edge passes.
        logic macro_clock;

        clock_gate u_macro_gate (
            .clk         (clk_bank[b / 2]),
            .enable      (bank_ce),
            .test_enable (test_enable),
            .gclk        (macro_clock)
        );

        sram_log_bank u_bank (
            .clk   (macro_clock),
            .ce    (bank_ce),
            .we    (bank_we),
            .addr  (bank_addr),
            .wdata (write_data),
            .rdata (bank_rdata[b])
        );
    end

    // ==========================================================
    // Read buses
    // ==========================================================

    // Each read port follows its grant for two cycles: the access
    // register matches the bank control register, the select register
    // matches the cycle in which the bank drives its output.
    logic [LOG_BANKS-1:0]           compare_access;
    logic [LOG_BANKS-1:0]           compare_drive;
    logic [COMPARE_USER_WIDTH-1:0]  compare_access_user;
    logic [COMPARE_USER_WIDTH-1:0]  compare_drive_user;
    logic [LOG_BANKS-1:0]           release_access;
    logic [LOG_BANKS-1:0]           release_drive;
    logic [RELEASE_USER_WIDTH-1:0]  release_access_user;
    logic [RELEASE_USER_WIDTH-1:0]  release_drive_user;

    always_ff @(posedge clk_retire) begin
        if (!rst_n) begin
            compare_access <= '0;
            compare_drive  <= '0;
            release_access <= '0;
            release_drive  <= '0;
        end else begin
            compare_access <= compare_select;
            compare_drive  <= compare_access;
            release_access <= release_select;
            release_drive  <= release_access;
        end
        compare_access_user <= compare_req_user;
        compare_drive_user  <= compare_access_user;
        release_access_user <= release_req_user;
        release_drive_user  <= release_access_user;
    end

    logic [255:0] compare_bus;
    logic [255:0] release_bus;

    always_comb begin
        compare_bus = '0;
        release_bus = '0;
        for (int b = 0; b < LOG_BANKS; b++) begin
            compare_bus = compare_bus | (bank_rdata[b] & {256{compare_drive[b]}});
            release_bus = release_bus | (bank_rdata[b] & {256{release_drive[b]}});
        end
    end

    // OR-bus registers at the east end of the channel
    logic  compare_arrive;
    logic  release_arrive;
    logic  compare_rvalid_q;
    logic  release_rvalid_q;

    assign compare_arrive = |compare_drive;
    assign release_arrive = |release_drive;

    always_ff @(posedge clk_retire) begin
        if (!rst_n) begin
            compare_rvalid_q <= 1'b0;
            release_rvalid_q <= 1'b0;
        end else begin
            compare_rvalid_q <= compare_arrive;
            release_rvalid_q <= release_arrive | (release_rvalid_q & ~release_rtake);
        end
        if (compare_arrive) begin
            compare_rdata <= compare_bus;
            compare_ruser <= compare_drive_user;
        end
        if (release_arrive) begin
            release_rdata <= release_bus;
            release_ruser <= release_drive_user;
        end
    end

    assign compare_rvalid = compare_rvalid_q;
    assign release_rvalid = release_rvalid_q;

    // ==========================================================
    // Activity for the clock gates
    // ==========================================================

    // A pair needs its clock for the grant cycle and for the access
    // after it, and both follow from a request that is arriving or
    // waiting now.
    logic [LOG_BANKS-1:0] bank_wanted;

    for (genvar b = 0; b < LOG_BANKS; b++) begin : g_wanted
        assign bank_wanted[b] =
            (write_valid     & (write_target_bank   == 4'(b))) |
            (write_pending   & (write_req_bank      == 4'(b))) |
            (compare_accept  & (compare_target_bank == 4'(b))) |
            (compare_pending & (compare_req_bank    == 4'(b))) |
            (release_accept  & (release_target_bank == 4'(b))) |
            (release_pending & (release_req_bank    == 4'(b)));
    end

    for (genvar p = 0; p < PAIRS; p++) begin : g_wake
        if (2 * p + 1 < LOG_BANKS) begin : g_two
            assign bank_wake[p] = bank_wanted[2 * p] | bank_wanted[2 * p + 1];
        end else begin : g_one
            assign bank_wake[p] = bank_wanted[2 * p];
        end
    end

    assign read_busy = compare_pending | release_pending |
                       (|compare_access) | (|compare_drive) |
                       (|release_access) | (|release_drive) |
                       compare_rvalid_q | release_rvalid_q;

endmodule
