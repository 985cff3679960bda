// Mute, drain and write control

module dpc_config (
    input  wire        clk,
    input  wire        rst_n,

    // Configuration registers on clk_cfg
    input  wire        ctrl_mute,
    input  wire        cmd_req,
    input  wire        cmd_table,
    input  wire [9:0]  term_value,
    input  wire [5:0]  term_cell,
    input  wire [1:0]  term_index,
    input  wire [2:0]  term_lane,
    input  wire        term_all,
    input  wire [7:0]  table_row,
    input  wire [2:0]  table_lane,
    input  wire        table_all,
    output reg         cmd_ack,

    // Datapath control
    output reg         mute,
    output reg         run,

    // Term write bus
    output reg  [7:0]  cfg_we,
    output reg  [5:0]  cfg_cell,
    output reg  [1:0]  cfg_term,
    output reg  [9:0]  cfg_wdata,

    // Table write
    output reg  [7:0]  ram_load,
    output reg  [7:0]  ram_row,
    output reg  [7:0]  sram_we,
    output wire [7:0]  sram_ce
);

    reg [2:0] drain_count;
    reg [1:0] step;

    // Stop the clocks after the eighth mute vector, which fills the last stage
    wire drained = mute & (drain_count == 3'd7);

    // Copy the mute bit and run the clocks until the drain completes
    always @(posedge clk) begin
        if (!rst_n) begin
            mute <= 1'b1;
            run <= 1'b0;
            drain_count <= 3'd0;
        end else begin
            mute <= ctrl_mute;
            // Take run from CTRL.MUTE itself, not the copy, so that the gates are open when T1 takes the first port vector
            run <= ~ctrl_mute | (run & ~drained);
            if (mute & run) begin
                drain_count <= drain_count + 3'd1;
            end else begin
                drain_count <= 3'd0;
            end
        end
    end

    // Decode the target lanes
    wire [7:0] term_lanes = term_all ? 8'hFF : (8'h01 << term_lane);
    wire [7:0] table_lanes = table_all ? 8'hFF : (8'h01 << table_lane);

    // Start a request once the clocks have stopped
    wire start = cmd_req & ~cmd_ack & ~run & (step == 2'd0);

    // Sequence a write and acknowledge it once the target holds the value
    always @(posedge clk) begin
        if (!rst_n) begin
            step <= 2'd0;
            cmd_ack <= 1'b0;
            cfg_we <= 8'd0;
            ram_load <= 8'd0;
            sram_we <= 8'd0;
        end else begin
            cfg_we <= term_lanes & {8{start & ~cmd_table}};
            ram_load <= table_lanes & {8{start & cmd_table}};
            sram_we <= ram_load & {8{cmd_req}};
            if (start) begin
                step <= 2'd1;
            end else if (step == 2'd1 && cmd_req) begin
                step <= 2'd2;
            end else begin
                step <= 2'd0;
            end
            cmd_ack <= cmd_req & (cmd_ack | (step == 2'd2));
        end
    end

    // Hold the write bus and the row for the lanes to register
    always @(posedge clk) begin
        if (start) begin
            cfg_cell <= term_cell;
            cfg_term <= term_index;
            cfg_wdata <= term_value;
            ram_row <= table_row;
        end
    end

    // Enable a memory while it runs or takes a row
    assign sram_ce = sram_we | {8{run}};

endmodule
