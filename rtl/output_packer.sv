// Output packer: sixteen projection results make one 128-bit beat, byte j
// holding channel 16k + j, and channels at or above cout read as zero

module output_packer (
    input  logic         clk,
    input  logic         reset,
    input  logic [5:0]   output_channels,

    input  logic [7:0]   result,
    input  logic         result_valid,
    input  logic [4:0]   result_index,
    input  logic         result_last,

    output logic         beat_push,
    output logic [127:0] beat_data,
    output logic         beat_last
);

    logic [127:0] beat_q;
    logic [7:0]   byte_value;

    assign byte_value = (6'(result_index) < output_channels) ? result : 8'd0;

    always_ff @(posedge clk) begin
        if (result_valid) begin
            beat_q <= {byte_value, beat_q[127:8]};
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            beat_push <= 1'b0;
        end else begin
            beat_push <= result_valid && result_index[3:0] == 4'd15;
        end
    end

    always_ff @(posedge clk) begin
        if (result_valid && result_index[3:0] == 4'd15) begin
            beat_last <= result_last;
        end
    end

    assign beat_data = beat_q;

endmodule
