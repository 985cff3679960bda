// AXI4-Lite register slave

`include "dpc_params.vh"

module dpc_axi_slave (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         core_rst_n,

    // AXI4-Lite
    input  wire [15:0]  axi_awaddr,
    input  wire         axi_awvalid,
    output wire         axi_awready,
    input  wire [31:0]  axi_wdata,
    input  wire [3:0]   axi_wstrb,
    input  wire         axi_wvalid,
    output wire         axi_wready,
    output wire [1:0]   axi_bresp,
    output wire         axi_bvalid,
    input  wire         axi_bready,
    input  wire [15:0]  axi_araddr,
    input  wire         axi_arvalid,
    output wire         axi_arready,
    output wire [31:0]  axi_rdata,
    output wire [1:0]   axi_rresp,
    output wire         axi_rvalid,
    input  wire         axi_rready,

    // Core side
    input  wire         core_run,
    input  wire         cmd_ack,
    output reg          ctrl_mute,
    output reg          cmd_req,
    output reg          cmd_table,
    output reg  [9:0]   term_value,
    output reg  [5:0]   term_cell,
    output reg  [1:0]   term_index,
    output reg  [2:0]   term_lane,
    output reg          term_all,
    output reg  [7:0]   table_row,
    output reg  [2:0]   table_lane,
    output reg          table_all,
    output reg  [127:0] stage_data
);

    localparam [1:0] OKAY = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

    reg        write_ready;
    reg        write_valid;
    reg [1:0]  write_resp;
    reg        read_ready;
    reg        read_valid;
    reg [1:0]  read_resp;
    reg [31:0] read_data;
    reg [5:0]  error_flags;

    // Gate every output with the resets, so that ready and valid fall as soon as a reset asserts
    wire accept_enable = rst_n & core_rst_n;

    assign axi_awready = write_ready & accept_enable;
    assign axi_wready = write_ready & accept_enable;
    assign axi_arready = read_ready & accept_enable;
    assign axi_bvalid = write_valid & rst_n;
    assign axi_bresp = write_resp & {2{rst_n}};
    assign axi_rvalid = read_valid & rst_n;
    assign axi_rresp = read_resp & {2{rst_n}};
    assign axi_rdata = read_data & {32{rst_n}};

    // Decode the write
    wire [13:0] write_word = axi_awaddr[15:2];
    wire write_ctrl = write_word == 14'h0000;
    wire write_term = write_word == 14'h0004;
    wire write_table = write_word == 14'h0005;
    wire write_stage = write_word[13:2] == 12'h002;
    wire write_error = write_word == 14'h0003;
    wire full_strobe = &axi_wstrb;
    wire term_okay = write_term & full_strobe & ctrl_mute & (axi_wdata[17:16] < `DPC_TERMS);
    wire table_okay = write_table & full_strobe & ctrl_mute;
    wire command = term_okay | table_okay;
    wire write_okay = write_ctrl | write_stage | write_error | command;

    wire write_accept = axi_awvalid & axi_awready & axi_wvalid & axi_wready;
    wire write_pending = cmd_req | write_valid;

    // Raise both write readies for one cycle once both valids are seen
    always @(posedge clk) begin
        if (!rst_n) begin
            write_ready <= 1'b0;
        end else begin
            write_ready <= ~write_ready & axi_awvalid & axi_wvalid & ~write_pending & core_rst_n;
        end
    end

    // Write the control register, held at mute during a core reset
    always @(posedge clk) begin
        if (!rst_n || !core_rst_n) begin
            ctrl_mute <= 1'b1;
        end else if (write_accept && write_ctrl && axi_wstrb[0]) begin
            ctrl_mute <= axi_wdata[0];
        end
    end

    // Write the staging registers by byte
    always @(posedge clk) begin
        if (!rst_n) begin
            stage_data <= 128'd0;
        end else if (write_accept && write_stage) begin
            case (write_word[1:0])
                2'd0: begin
                    stage_data[31:0] <= merge_bytes(stage_data[31:0], axi_wdata, axi_wstrb);
                end
                2'd1: begin
                    stage_data[63:32] <= merge_bytes(stage_data[63:32], axi_wdata, axi_wstrb);
                end
                2'd2: begin
                    stage_data[95:64] <= merge_bytes(stage_data[95:64], axi_wdata, axi_wstrb);
                end
                default: begin
                    stage_data[127:96] <= merge_bytes(stage_data[127:96], axi_wdata, axi_wstrb);
                end
            endcase
        end
    end

    // Keep the fields of the last accepted term write
    always @(posedge clk) begin
        if (!rst_n) begin
            term_value <= 10'd0;
            term_cell <= 6'd0;
            term_index <= 2'd0;
            term_lane <= 3'd0;
            term_all <= 1'b0;
        end else if (write_accept && term_okay) begin
            term_value <= axi_wdata[9:0];
            term_cell <= axi_wdata[15:10];
            term_index <= axi_wdata[17:16];
            term_lane <= axi_wdata[20:18];
            term_all <= axi_wdata[24];
        end
    end

    // Keep the fields of the last accepted table write
    always @(posedge clk) begin
        if (!rst_n) begin
            table_row <= 8'd0;
            table_lane <= 3'd0;
            table_all <= 1'b0;
        end else if (write_accept && table_okay) begin
            table_row <= axi_wdata[7:0];
            table_lane <= axi_wdata[10:8];
            table_all <= axi_wdata[16];
        end
    end

    // Hand a term or table write to the core and wait for its acknowledge
    always @(posedge clk) begin
        if (!rst_n) begin
            cmd_req <= 1'b0;
            cmd_table <= 1'b0;
        end else if (!core_rst_n || cmd_ack) begin
            cmd_req <= 1'b0;
        end else if (write_accept && command) begin
            cmd_req <= 1'b1;
            cmd_table <= table_okay;
        end
    end

    // Respond at once, or once the core completes, or with an error if the core resets first
    always @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_resp <= OKAY;
        end else if (cmd_req && (cmd_ack || !core_rst_n)) begin
            write_valid <= 1'b1;
            write_resp <= core_rst_n ? OKAY : SLVERR;
        end else if (write_accept && !command) begin
            write_valid <= 1'b1;
            write_resp <= write_okay ? OKAY : SLVERR;
        end else if (axi_bready) begin
            write_valid <= 1'b0;
        end
    end

    // Raise the read ready for one cycle once the read valid is seen
    always @(posedge clk) begin
        if (!rst_n) begin
            read_ready <= 1'b0;
        end else begin
            read_ready <= ~read_ready & axi_arvalid & ~read_valid & core_rst_n;
        end
    end

    // Decode the read
    wire [13:0] read_word = axi_araddr[15:2];
    reg [31:0] read_value;
    reg        read_okay;

    always @(*) begin
        read_okay = 1'b1;
        case (read_word)
            14'h0000: read_value = {31'd0, ctrl_mute};
            14'h0001: read_value = {30'd0, cmd_req, ~core_run};
            14'h0002: read_value = {16'h4450, 14'd0, 2'd`DPC_TERMS};
            14'h0003: read_value = {26'd0, error_flags};
            14'h0004: read_value = {7'd0, term_all, 3'd0, term_lane, term_index, term_cell, term_value};
            14'h0005: read_value = {15'd0, table_all, 5'd0, table_lane, table_row};
            14'h0008: read_value = stage_data[31:0];
            14'h0009: read_value = stage_data[63:32];
            14'h000A: read_value = stage_data[95:64];
            14'h000B: read_value = stage_data[127:96];
            default: begin
                read_value = 32'd0;
                read_okay = 1'b0;
            end
        endcase
    end

    // Capture the read at acceptance, before a write at the same edge takes effect
    wire read_accept = axi_arvalid & axi_arready;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_resp <= OKAY;
            read_data <= 32'd0;
        end else if (read_accept) begin
            read_valid <= 1'b1;
            read_resp <= read_okay ? OKAY : SLVERR;
            read_data <= read_value;
        end else if (axi_rready) begin
            read_valid <= 1'b0;
        end
    end

    // Error register: one sticky bit for each cause of SLVERR, set at the
    // edge that raises the response, cleared by writing 1 to it. Setting
    // wins over clearing at one edge.
    wire write_command = write_term | write_table;
    wire [5:0] error_set;
    assign error_set[0] = write_accept & write_command & ~ctrl_mute;
    assign error_set[1] = write_accept & write_command & ~full_strobe;
    assign error_set[2] = write_accept & write_term & (axi_wdata[17:16] >= `DPC_TERMS);
    assign error_set[3] = write_accept & ~(write_ctrl | write_stage | write_error | write_command);
    assign error_set[4] = read_accept & ~read_okay;
    assign error_set[5] = cmd_req & ~core_rst_n;
    wire [5:0] error_clear = (write_accept & write_error & axi_wstrb[0]) ? axi_wdata[5:0] : 6'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            error_flags <= 6'd0;
        end else begin
            error_flags <= (error_flags & ~error_clear) | error_set;
        end
    end

    // Merge the written bytes into a staging word
    function [31:0] merge_bytes;
        input [31:0] old_word;
        input [31:0] new_word;
        input [3:0]  strobe;
        integer byte_index;
        begin
            for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin
                merge_bytes[8 * byte_index +: 8] = strobe[byte_index] ? new_word[8 * byte_index +: 8] : old_word[8 * byte_index +: 8];
            end
        end
    endfunction

endmodule
