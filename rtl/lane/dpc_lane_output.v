// Lane output stage

module dpc_lane_output #(
    parameter integer WIDTH = 17
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire [63:0]        on_mask,
    input  wire               tag,
    input  wire [4*WIDTH-1:0] sum_rows,
    output reg  [63:0]        dac_sel,
    output reg  [9:0]         dac_bin
);

    localparam [63:0] MUTE_AT_ZERO = 64'hFFFFFFFF_00000000;

    reg  [63:0]        on_delayed;
    reg  [63:0]        on_aligned;
    reg                tag_delayed;
    reg                tag_aligned;
    wire [2*WIDTH-1:0] final_rows;
    wire [WIDTH-1:0]   total;
    wire               below_zero;
    wire               above_range;
    wire [9:0]         saturated;

    // Delay the on mask and tag to meet the sum at L5
    always @(posedge clk) begin
        on_delayed <= on_mask;
        tag_delayed <= tag;
        on_aligned <= on_delayed;
        tag_aligned <= tag_delayed;
    end

    // Reduce four rows to two
    dpc_csa_reduce #(.ROWS_IN(4), .ROWS_OUT(2), .WIDTH(WIDTH)) u_reduce (
        .rows_in  (sum_rows),
        .rows_out (final_rows)
    );

    // Add and saturate to 0 and 1023
    assign total = final_rows[WIDTH-1:0] + final_rows[2*WIDTH-1:WIDTH];
    assign below_zero = total[WIDTH-1];
    assign above_range = ~total[WIDTH-1] & (|total[WIDTH-2:10]);
    assign saturated = below_zero ? 10'd0 : (above_range ? 10'h3FF : total[9:0]);

    // Invert the on mask for a tagged vector
    // A tagged vector always carries code 32, so the inverse of its on mask is cells P-32 to P-1, the mute word.
    always @(posedge clk) begin
        if (!rst_n) begin
            dac_sel <= MUTE_AT_ZERO;
            dac_bin <= 10'd0;
        end else if (tag_aligned) begin
            dac_sel <= ~on_aligned;
            dac_bin <= 10'd0;
        end else begin
            dac_sel <= on_aligned;
            dac_bin <= saturated;
        end
    end

endmodule
