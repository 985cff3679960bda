// Cell pointer

module dpc_pointer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [41:0] offset,
    input  wire [5:0]  sum,
    output wire [47:0] lane_pointer
);

    reg [5:0] pointer;

    // Advance by the vector sum, which is 0 for a tagged vector
    always @(posedge clk) begin
        if (!rst_n) begin
            pointer <= 6'd0;
        end else begin
            pointer <= pointer + sum;
        end
    end

    // Offset each lane, for capture in the lane's L1 register
    assign lane_pointer[5:0] = pointer;
    assign lane_pointer[11:6] = pointer + offset[5:0];
    assign lane_pointer[17:12] = pointer + offset[11:6];
    assign lane_pointer[23:18] = pointer + offset[17:12];
    assign lane_pointer[29:24] = pointer + offset[23:18];
    assign lane_pointer[35:30] = pointer + offset[29:24];
    assign lane_pointer[41:36] = pointer + offset[35:30];
    assign lane_pointer[47:42] = pointer + offset[41:36];

endmodule
