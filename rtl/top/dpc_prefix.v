// Sample banks and prefix sums

module dpc_prefix (
    input  wire         clk,
    input  wire         mute,
    input  wire [127:0] smp_data,
    input  wire         smp_valid,
    output reg  [127:0] word,
    output reg  [5:0]   prev_code,
    output reg  [41:0]  offset,
    output reg  [5:0]   sum,
    output reg          tag
);

    // T1 bank
    reg [127:0] sample;
    reg         sample_tag;

    // Replace a muted or invalid vector by eight samples of 0
    wire input_tag = mute | ~smp_valid;

    always @(posedge clk) begin
        sample <= smp_data & {128{~input_tag}};
        sample_tag <= input_tag;
    end

    // Form the segment codes, zero for a tagged vector so that its offsets and sum are 0
    wire [5:0] code0 = {~sample[15], sample[14:10]} & {6{~sample_tag}};
    wire [5:0] code1 = {~sample[31], sample[30:26]} & {6{~sample_tag}};
    wire [5:0] code2 = {~sample[47], sample[46:42]} & {6{~sample_tag}};
    wire [5:0] code3 = {~sample[63], sample[62:58]} & {6{~sample_tag}};
    wire [5:0] code4 = {~sample[79], sample[78:74]} & {6{~sample_tag}};
    wire [5:0] code5 = {~sample[95], sample[94:90]} & {6{~sample_tag}};
    wire [5:0] code6 = {~sample[111], sample[110:106]} & {6{~sample_tag}};
    wire [5:0] code7 = {~sample[127], sample[126:122]} & {6{~sample_tag}};

    // Add pairs
    wire [5:0] sum01 = code0 + code1;
    wire [5:0] sum23 = code2 + code3;
    wire [5:0] sum45 = code4 + code5;
    wire [5:0] sum67 = code6 + code7;

    // Add quads and the odd prefixes
    wire [5:0] sum012 = sum01 + code2;
    wire [5:0] sum0123 = sum01 + sum23;
    wire [5:0] sum456 = sum45 + code6;
    wire [5:0] sum4567 = sum45 + sum67;

    // Add the upper half to the lower quad
    wire [5:0] sum01234 = sum0123 + code4;
    wire [5:0] sum012345 = sum0123 + sum45;
    wire [5:0] sum0123456 = sum0123 + sum456;
    wire [5:0] sum_all = sum0123 + sum4567;

    // T2 bank
    always @(posedge clk) begin
        word <= sample ^ {8{16'h8000}};
        prev_code <= word[127:122];
        offset <= {sum0123456, sum012345, sum01234, sum0123, sum012, sum01, code0};
        sum <= sum_all;
        tag <= sample_tag;
    end

endmodule
