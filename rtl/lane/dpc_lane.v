// Vidalia-DPC lane

`include "dpc_params.vh"

module dpc_lane #(
    parameter integer TERMS = `DPC_TERMS
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         run,
    input  wire [15:0]  smp_word,
    input  wire [5:0]   smp_prev,
    input  wire [5:0]   smp_ptr,
    input  wire         smp_valid,
    output wire [7:0]   ram_addr,
    input  wire [127:0] ram_rdata,
    input  wire [7:0]   ram_row,
    input  wire         ram_load,
    input  wire         cfg_we,
    input  wire [5:0]   cfg_cell,
    input  wire [1:0]   cfg_term,
    input  wire [9:0]   cfg_wdata,
    output wire [63:0]  dac_sel,
    output wire [9:0]   dac_bin,
    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out
);

    // Correction width, enough for the exact sum of every row
    localparam integer WIDTH = (TERMS == 3) ? 18 : 17;

    wire                   datapath_enable;
    wire                   datapath_clk;
    wire [5:0]             code;
    wire [9:0]             lsb_word;
    wire [5:0]             prev_code;
    wire [5:0]             pointer;
    wire                   tag;
    wire [63:0]            on_mask;
    wire [63:0]            rise_mask;
    wire [63:0]            fall_mask;
    wire [47:0]            group_counts;
    wire [10:0]            base_word;
    wire                   tag_l2;
    wire [64*TERMS*10-1:0] terms;
    wire [22*WIDTH-1:0]    table_rows;
    wire [4*WIDTH-1:0]     sum_rows;

    // Gate the datapath clock, open during reset
    assign datapath_enable = run | ~rst_n;

    dpc_clock_gate u_datapath_gate (
        .clk         (clk),
        .enable      (datapath_enable),
        .test_enable (scan_en),
        .gated_clk   (datapath_clk)
    );

    // L1
    dpc_lane_input u_input (
        .clk          (clk),
        .datapath_clk (datapath_clk),
        .rst_n        (rst_n),
        .run          (run),
        .scan_en      (scan_en),
        .smp_word     (smp_word),
        .smp_prev     (smp_prev),
        .smp_ptr      (smp_ptr),
        .smp_valid    (smp_valid),
        .ram_row      (ram_row),
        .ram_load     (ram_load),
        .ram_addr     (ram_addr),
        .code         (code),
        .lsb_word     (lsb_word),
        .prev_code    (prev_code),
        .pointer      (pointer),
        .tag          (tag)
    );

    // L2
    dpc_therm_rotate #(.TERMS(TERMS)) u_therm_rotate (
        .clk          (datapath_clk),
        .code         (code),
        .lsb_word     (lsb_word),
        .prev_code    (prev_code),
        .pointer      (pointer),
        .tag          (tag),
        .on_mask      (on_mask),
        .rise_mask    (rise_mask),
        .fall_mask    (fall_mask),
        .group_counts (group_counts),
        .base_word    (base_word),
        .tag_out      (tag_l2)
    );

    // Terms, written while the datapath clock is stopped
    dpc_term_bank #(.TERMS(TERMS)) u_term_bank (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .cfg_we    (cfg_we),
        .cfg_cell  (cfg_cell),
        .cfg_term  (cfg_term),
        .cfg_wdata (cfg_wdata),
        .terms     (terms)
    );

    // L3 table path
    dpc_group_select #(.WIDTH(WIDTH)) u_group_select (
        .clk          (datapath_clk),
        .ram_rdata    (ram_rdata),
        .group_counts (group_counts),
        .table_rows   (table_rows)
    );

    // L3 term path and L4
    dpc_csa_tree #(.TERMS(TERMS), .WIDTH(WIDTH)) u_csa_tree (
        .clk        (datapath_clk),
        .on_mask    (on_mask),
        .rise_mask  (rise_mask),
        .fall_mask  (fall_mask),
        .terms      (terms),
        .base_word  (base_word),
        .table_rows (table_rows),
        .sum_rows   (sum_rows)
    );

    // L5
    dpc_lane_output #(.WIDTH(WIDTH)) u_output (
        .clk      (datapath_clk),
        .rst_n    (rst_n),
        .on_mask  (on_mask),
        .tag      (tag_l2),
        .sum_rows (sum_rows),
        .dac_sel  (dac_sel),
        .dac_bin  (dac_bin)
    );

    // Drive the scan outputs low until the chains are stitched after placement
    assign scan_out = 4'b0000;

endmodule
