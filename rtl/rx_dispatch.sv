// ==============================================================
// rx_dispatch.sv
// Received pairs to hold buffer and link state
// ==============================================================

module rx_dispatch (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           restart,

    // Receive FIFO read side
    input  logic           fifo_valid,
    input  logic [272:0]   fifo_data,
    output logic           fifo_pop,

    // Hold buffer
    output logic           hold_write_next,
    input  logic           entry_available,
    output logic           hold_write,
    output logic [2:0]     hold_master,
    output logic [255:0]   hold_data,

    // Header of a good pair, to the framer
    output logic           rx_good,
    output logic           rx_link_up,
    output logic           rx_credit,

    output logic [71:0]    confirmed_count,
    output logic           link_error,
    output logic           busy
);

    // ==========================================================
    // Pair register
    // ==========================================================

    logic          pair_valid;
    logic [272:0]  pair;
    logic [8:0]    quiet_count;
    logic          quiet;

    assign fifo_pop = fifo_valid;

    // Every pair is dropped for 256 cycles after a core reset, longer
    // than the link round trip, so that no credit, confirmation or link
    // up sent before the partner saw this reset is taken as new.
    assign quiet = ~quiet_count[8];

    always_ff @(posedge clk) begin
        if (!rst_n)
            quiet_count <= '0;
        else if (quiet)
            quiet_count <= quiet_count + 9'd1;
    end

    // A pair with a record writes the hold buffer in the next cycle,
    // and the compare keeps its hold read out of that cycle.
    assign hold_write_next = fifo_valid & ~quiet & fifo_data[271];

    always_ff @(posedge clk) begin
        if (!rst_n || restart)
            pair_valid <= 1'b0;
        else
            pair_valid <= fifo_valid & ~quiet;
        if (fifo_valid)
            pair <= fifo_data;
    end

    // ==========================================================
    // Header fields
    // ==========================================================

    logic          pair_good;
    logic [15:0]   header;
    logic [255:0]  record;
    logic          confirm_present;
    logic [2:0]    confirm_master;
    logic [8:0]    confirm_tag;
    logic          record_present;
    logic [2:0]    record_master;
    logic [8:0]    record_tag;

    assign pair_good       = pair_valid & ~pair[272];
    assign header          = pair[271:256];
    assign record          = pair[255:0];

    assign rx_good         = pair_good;
    assign rx_link_up      = pair_good & header[13];
    assign rx_credit       = pair_good & header[14];

    assign confirm_present = pair_good & header[12];
    assign confirm_master  = header[11:9];
    assign confirm_tag     = header[8:0];

    assign record_present  = pair_good & header[15];
    assign record_master   = record[199:197];
    assign record_tag      = record[208:200];

    // ==========================================================
    // Tag sequence
    // ==========================================================

    logic [8:0] expected  [8];
    logic [8:0] confirmed [8];
    logic       record_in_order;
    logic       confirm_in_order;

    assign record_in_order  = record_tag == expected[record_master];
    assign confirm_in_order = confirm_tag == confirmed[confirm_master];

    assign hold_write  = record_present & record_in_order & entry_available;
    assign hold_master = record_master;
    assign hold_data   = record;

    for (genvar m = 0; m < 8; m++) begin : g_count
        always_ff @(posedge clk) begin
            if (!rst_n || restart) begin
                expected[m]  <= '0;
                confirmed[m] <= '0;
            end else begin
                if (hold_write && record_master == 3'(m))
                    expected[m] <= expected[m] + 9'd1;
                if (confirm_present && confirm_in_order && confirm_master == 3'(m))
                    confirmed[m] <= confirmed[m] + 9'd1;
            end
        end
        assign confirmed_count[9*m +: 9] = confirmed[m];
    end

    assign busy = pair_valid | quiet;

    // ==========================================================
    // Link errors
    // ==========================================================

    assign link_error = (pair_valid & pair[272]) |
                        (confirm_present & ~confirm_in_order) |
                        (record_present & ~(record_in_order & entry_available));

endmodule
