// ==============================================================
// hold_buffer.sv
// Partner records in per-master linked lists
// ==============================================================

module hold_buffer (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           restart,

    // Record from the receive dispatch
    input  logic           write_valid,
    input  logic [2:0]     write_master,
    input  logic [255:0]   write_data,
    input  logic [6:0]     epoch,
    output logic           entry_available,

    // Compare read, which also takes the entry off its list
    input  logic           read_valid,
    input  logic [2:0]     read_master,
    input  logic [5:0]     read_entry,
    output logic [255:0]   read_data,

    // Entry matched
    input  logic           free_valid,
    input  logic [5:0]     free_entry,

    // List state
    output logic [7:0]     list_nonempty,
    output logic [47:0]    list_head,
    output logic [6:0]     used,

    // Arrival epoch of one list head
    input  logic [2:0]     scan_master,
    output logic [6:0]     scan_epoch
);

    // ==========================================================
    // Macro
    // ==========================================================

    logic [5:0]  alloc_entry;
    logic        alloc_valid;

    // The compare never reads in a cycle with a write, so the write
    // takes the port without a check.
    sram_hold u_macro (
        .clk   (clk),
        .ce    (write_valid | read_valid),
        .we    (write_valid),
        .addr  (write_valid ? alloc_entry : read_entry),
        .wdata (write_data),
        .rdata (read_data)
    );

    // ==========================================================
    // Entry links and arrival epochs
    // ==========================================================

    logic [5:0]  next_entry [64];
    logic [6:0]  arrival    [64];
    logic [5:0]  head       [8];
    logic [5:0]  tail       [8];
    logic [7:0]  nonempty;

    // The tail of an empty list is stale and may belong to another
    // list by now, so its link is left alone.
    always_ff @(posedge clk) begin
        if (write_valid && nonempty[write_master])
            next_entry[tail[write_master]] <= alloc_entry;
        if (write_valid)
            arrival[alloc_entry] <= epoch;
    end

    // ==========================================================
    // Lists
    // ==========================================================

    logic [5:0] read_successor;

    assign read_successor = next_entry[read_entry];

    for (genvar m = 0; m < 8; m++) begin : g_list
        logic append;
        logic take;
        logic take_last;

        assign append    = write_valid & (write_master == 3'(m));
        assign take      = read_valid & (read_master == 3'(m));
        assign take_last = take & (read_entry == tail[m]);

        always_ff @(posedge clk) begin
            if (!rst_n || restart) begin
                nonempty[m] <= 1'b0;
            end else begin
                nonempty[m] <= append | (nonempty[m] & ~take_last);
            end
            if (append)
                tail[m] <= alloc_entry;
            if (take)
                head[m] <= take_last ? alloc_entry : read_successor;
            else if (append && !nonempty[m])
                head[m] <= alloc_entry;
        end

        assign list_head[6*m +: 6] = head[m];
    end

    assign list_nonempty = nonempty;

    // ==========================================================
    // Free entries
    // ==========================================================

    logic [63:0] free_map;
    logic [63:0] free_map_next;
    logic [63:0] alloc_mask;
    logic [63:0] release_mask;
    logic [7:0]  group_any;
    logic [2:0]  group_first [8];
    logic [2:0]  first_group;
    logic [6:0]  used_q;

    function automatic logic [2:0] first_set(input logic [7:0] bits);
        first_set = 3'd0;
        for (int i = 7; i >= 0; i--) begin
            if (bits[i])
                first_set = 3'(i);
        end
    endfunction

    assign alloc_mask    = write_valid ? (64'd1 << alloc_entry) : 64'd0;
    assign release_mask  = free_valid ? (64'd1 << free_entry) : 64'd0;
    assign free_map_next = (free_map & ~alloc_mask) | release_mask;

    for (genvar g = 0; g < 8; g++) begin : g_group
        assign group_any[g]   = |free_map_next[8*g +: 8];
        assign group_first[g] = first_set(free_map_next[8*g +: 8]);
    end

    assign first_group = first_set(group_any);

    always_ff @(posedge clk) begin
        if (!rst_n || restart) begin
            free_map    <= '1;
            alloc_entry <= '0;
            alloc_valid <= 1'b1;
            used_q      <= '0;
        end else begin
            free_map    <= free_map_next;
            alloc_entry <= {first_group, group_first[first_group]};
            alloc_valid <= |group_any;
            used_q      <= used_q + {6'd0, write_valid} - {6'd0, free_valid};
        end
    end

    assign entry_available = alloc_valid;
    assign used            = used_q;

    // ==========================================================
    // Ageing
    // ==========================================================

    assign scan_epoch = arrival[head[scan_master]];

endmodule
