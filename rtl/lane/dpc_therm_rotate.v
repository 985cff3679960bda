// Thermometer decode and rotation

module dpc_therm_rotate #(
    parameter integer TERMS = 2
) (
    input  wire        clk,
    input  wire [5:0]  code,
    input  wire [9:0]  lsb_word,
    input  wire [5:0]  prev_code,
    input  wire [5:0]  pointer,
    input  wire        tag,
    output reg  [63:0] on_mask,
    output reg  [63:0] rise_mask,
    output reg  [63:0] fall_mask,
    output reg  [47:0] group_counts,
    output reg  [10:0] base_word,
    output reg         tag_out
);

    wire [6:0]  end_sum;
    wire [6:0]  start_difference;
    wire [63:0] at_pointer;
    wire [63:0] past_end;
    wire [63:0] from_start;
    wire [63:0] on_next;
    wire [63:0] prev_next;
    wire [47:0] counts_next;
    wire [10:0] base_next;

    genvar cell_index;
    genvar group;

    // Find the arc ends, with a wrap flag each
    assign end_sum = {1'b0, pointer} + {1'b0, code};
    assign start_difference = {1'b0, pointer} - {1'b0, prev_code};

    // Decode the arcs that start at the pointer and end at it
    generate
        for (cell_index = 0; cell_index < 64; cell_index = cell_index + 1) begin : decode
            localparam [6:0] INDEX = cell_index;

            assign at_pointer[cell_index] = {1'b0, pointer} <= INDEX;
            assign past_end[cell_index] = {1'b0, end_sum[5:0]} <= INDEX;
            assign from_start[cell_index] = {1'b0, start_difference[5:0]} <= INDEX;
            assign on_next[cell_index] = at_pointer[cell_index] ^ past_end[cell_index] ^ end_sum[6];
            assign prev_next[cell_index] = from_start[cell_index] ^ at_pointer[cell_index] ^ start_difference[6];
        end
    endgenerate

    // Count the cells that are on in each group of four
    generate
        for (group = 0; group < 16; group = group + 1) begin : count
            assign counts_next[3*group +: 3] = {2'b00, on_next[4*group]}
                                             + {2'b00, on_next[4*group+1]}
                                             + {2'b00, on_next[4*group+2]}
                                             + {2'b00, on_next[4*group+3]};
        end
    endgenerate

    // Add the falling-cell count that completes the negated switching terms
    generate
        if (TERMS == 1) begin : negated_terms
            wire [6:0] code_total;
            wire [5:0] falling_cells;

            assign code_total = {1'b0, code} + {1'b0, prev_code};
            assign falling_cells = (code_total > 7'd64) ? 6'd0 - code : prev_code;
            assign base_next = {1'b0, lsb_word} + {5'd0, falling_cells};
        end else begin : plain_terms
            assign base_next = {1'b0, lsb_word};
        end
    endgenerate

    // Register L2
    // L2 to L4 have no reset. The reset lasts at least eight cycles with every gate open, so L1's reset vector
    // has reached L4 before it ends.
    always @(posedge clk) begin
        on_mask <= on_next;
        rise_mask <= on_next & ~prev_next;
        fall_mask <= prev_next & ~on_next;
        group_counts <= counts_next;
        base_word <= base_next;
        tag_out <= tag;
    end

endmodule
