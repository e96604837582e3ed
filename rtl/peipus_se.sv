// Peipus-SE top: streams, sequencer, lane arrays, gate and the ten memories

module peipus_se
    import peipus_pkg::*;
(
    input  logic         core_clk,
    input  logic         core_rst_n,

    input  logic [127:0] s_axis_tdata,
    input  logic         s_axis_tvalid,
    input  logic         s_axis_tlast,
    output logic         s_axis_tready,

    output logic [127:0] m_axis_tdata,
    output logic         m_axis_tvalid,
    output logic         m_axis_tlast,
    input  logic         m_axis_tready,

    output logic         done,
    output logic         irq,
    input  logic         irq_clear,

    input  logic         scan_en,
    // Only the scan chains that the layout stitches read scan_in
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out
);

    // Memory ports
    logic         weight_enable [5];
    logic         weight_write [5];
    logic [7:0]   weight_address [5];
    logic [127:0] weight_write_data [5];
    logic [127:0] weight_read_data [5];
    logic         line_read_enable [4];
    logic [6:0]   line_read_address [4];
    logic [63:0]  line_read_data [4];
    logic         line_write_enable [4];
    logic [6:0]   line_write_address [4];
    logic [63:0]  line_write_data [4];
    logic         pool_enable;
    logic         pool_write;
    logic [7:0]   pool_address;
    logic [31:0]  pool_write_data;
    logic [31:0]  pool_read_data;

    // Driven by the scan chains once they are stitched
    assign scan_out = '0;

    // Reset, registered once. A second register of the same input gates only
    // the two port outputs, so their paths stay off the reset fanout tree.
    logic reset;
    logic port_reset;

    always_ff @(posedge core_clk) begin
        reset <= !core_rst_n;
        port_reset <= !core_rst_n;
    end

    // Input stream
    logic         s_ready;
    logic         job_start;
    logic [5:0]   input_channels;
    logic [7:0]   expanded_channels;
    logic [5:0]   output_channels;
    logic [5:0]   reduced_channels;
    logic [15:0]  height;
    logic [7:0]   strips;
    logic         relu_expansion;
    logic         relu_depthwise;
    record_t      pool_record;
    logic         strip_pending;
    logic         strip_pass;
    logic [7:0]   strip_index;
    logic [4:0]   strip_width;
    logic         strip_take;
    logic [1:0]   pixel_valid;
    logic [255:0] pixel_0;
    logic [255:0] pixel_1;
    logic         pixel_release;
    logic         release_buffer;
    logic         stop_merge;
    logic         load_write;
    logic [2:0]   load_memory;
    logic [7:0]   load_address;
    logic [127:0] load_data;
    logic         load_accepted;
    logic         datapath_idle;
    logic         status_due;
    logic [7:0]   status_flags;
    logic         status_push;
    logic         status_taken;
    logic [3:0]   groups;

    stream_in u_stream_in (
        .clk               (core_clk),
        .reset             (reset),
        .scan_enable       (scan_en),
        .s_axis_tdata      (s_axis_tdata),
        .s_axis_tvalid     (s_axis_tvalid),
        .s_axis_tlast      (s_axis_tlast),
        .s_axis_tready     (s_ready),
        .job_start         (job_start),
        .input_channels    (input_channels),
        .expanded_channels (expanded_channels),
        .output_channels   (output_channels),
        .reduced_channels  (reduced_channels),
        .height            (height),
        .strips            (strips),
        .relu_expansion    (relu_expansion),
        .relu_depthwise    (relu_depthwise),
        .pool_record       (pool_record),
        .strip_pending     (strip_pending),
        .strip_pass        (strip_pass),
        .strip_index       (strip_index),
        .strip_width       (strip_width),
        .strip_take        (strip_take),
        .pixel_valid       (pixel_valid),
        .pixel_0           (pixel_0),
        .pixel_1           (pixel_1),
        .pixel_release     (pixel_release),
        .release_buffer    (release_buffer),
        .stop_merge        (stop_merge),
        .load_write        (load_write),
        .load_memory       (load_memory),
        .load_address      (load_address),
        .load_data         (load_data),
        .load_accepted     (load_accepted),
        .datapath_idle     (datapath_idle),
        .status_due        (status_due),
        .status_flags      (status_flags),
        .status_push       (status_push),
        .status_taken      (status_taken)
    );

    // No transfer while in reset
    assign s_axis_tready = s_ready && !port_reset;

    // Groups of 16 expanded channels, a job constant
    always_ff @(posedge core_clk) begin
        groups <= 4'((9'(expanded_channels) + 9'd15) >> 4);
    end

    // Sequencer
    logic                       issue;
    slot_t                      next_slot;
    slot_t                      drain_slot;
    slot_t                      depthwise_slot;
    slot_t                      requant_slot;
    slot_t                      pool_slot;
    logic [SCHEDULE_LENGTH-1:0] schedule;
    logic                       sequencer_idle;
    logic                       gate_done;
    logic                       gate_busy;
    logic                       records_valid;
    logic                       gate_start;
    logic                       reload_request;
    logic                       beat_taken;

    sequencer u_sequencer (
        .clk             (core_clk),
        .reset           (reset),
        .job_start       (job_start),
        .input_channels  (input_channels),
        .output_channels (output_channels),
        .groups          (groups),
        .height          (height),
        .strips          (strips),
        .strip_pending   (strip_pending),
        .strip_pass      (strip_pass),
        .strip_index     (strip_index),
        .strip_width     (strip_width),
        .strip_take      (strip_take),
        .pixel_valid     (pixel_valid),
        .pixel_release   (pixel_release),
        .release_buffer  (release_buffer),
        .stop_merge      (stop_merge),
        .gate_done       (gate_done),
        .gate_busy       (gate_busy),
        .records_valid   (records_valid),
        .gate_start      (gate_start),
        .reload_request  (reload_request),
        .beat_taken      (beat_taken),
        .issue           (issue),
        .next_slot       (next_slot),
        .drain_slot      (drain_slot),
        .depthwise_slot  (depthwise_slot),
        .requant_slot    (requant_slot),
        .pool_slot       (pool_slot),
        .schedule        (schedule),
        .idle            (sequencer_idle)
    );

    assign datapath_idle = sequencer_idle && !strip_pending && pixel_valid == 2'b00;

    // Expansion
    logic               expansion_weight_enable;
    logic [7:0]         expansion_weight_address;
    logic signed [31:0] expansion_accumulator;
    record_t            expansion_record;
    logic               expanded_valid;
    // Bit 8 of a requantizer result only carries the gate value 128
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [8:0]  expanded;
    /* verilator lint_on UNUSEDSIGNAL */

    expansion_array u_expansion_array (
        .clk                 (core_clk),
        .reset               (reset),
        .scan_enable         (scan_en),
        .issue               (issue),
        .next_slot           (next_slot),
        .schedule            (schedule),
        .input_channels      (input_channels),
        .pixel_0             (pixel_0),
        .pixel_1             (pixel_1),
        .weight_enable       (expansion_weight_enable),
        .weight_address      (expansion_weight_address),
        .weight_data         (weight_read_data[0]),
        .record_data         (weight_read_data[1][125:0]),
        .requant_accumulator (expansion_accumulator),
        .requant_record      (expansion_record),
        .result_valid        (expanded_valid)
    );

    requantizer u_expansion_requantizer (
        .clk         (core_clk),
        .accumulator (expansion_accumulator),
        .record      (expansion_record),
        .relu        (relu_expansion),
        .gate_clamp  (1'b0),
        .result      (expanded)
    );

    // Depthwise
    logic [3:0]         line_enable;
    logic [6:0]         line_address;
    logic [3:0]         line_write;
    logic [6:0]         line_store_address;
    logic [63:0]        line_write_low;
    logic [63:0]        line_write_high;
    logic [127:0]       tap_operand;
    logic               depthwise_memory_enable;
    logic [7:0]         depthwise_memory_address;
    logic               gate_read;
    logic [7:0]         gate_read_address;
    logic signed [31:0] depthwise_accumulator;
    record_t            depthwise_record;
    logic               depthwise_valid;
    logic [3:0]         depthwise_lane;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [8:0]  depthwise_result;
    /* verilator lint_on UNUSEDSIGNAL */

    line_buffer u_line_buffer (
        .clk             (core_clk),
        .reset           (reset),
        .scan_enable     (scan_en),
        .schedule        (schedule),
        .slot            (depthwise_slot),
        .groups          (groups),
        .expanded        (expanded[7:0]),
        .expanded_valid  (expanded_valid),
        .read_enable     (line_enable),
        .read_address    (line_address),
        .read_data_0     (line_read_data[0]),
        .read_data_1     (line_read_data[1]),
        .read_data_2     (line_read_data[2]),
        .read_data_3     (line_read_data[3]),
        .write_enable    (line_write),
        .write_address   (line_store_address),
        .write_data_low  (line_write_low),
        .write_data_high (line_write_high),
        .tap_operand     (tap_operand)
    );

    depthwise_array u_depthwise_array (
        .clk                 (core_clk),
        .reset               (reset),
        .scan_enable         (scan_en),
        .schedule            (schedule),
        .drain_slot          (drain_slot),
        .depthwise_slot      (depthwise_slot),
        .requant_slot        (requant_slot),
        .gate_read           (gate_read),
        .gate_address        (gate_read_address),
        .memory_enable       (depthwise_memory_enable),
        .memory_address      (depthwise_memory_address),
        .memory_data         (weight_read_data[1]),
        .tap_operand         (tap_operand),
        .requant_accumulator (depthwise_accumulator),
        .requant_record      (depthwise_record),
        .result_valid        (depthwise_valid),
        .result_lane         (depthwise_lane)
    );

    requantizer u_depthwise_requantizer (
        .clk         (core_clk),
        .accumulator (depthwise_accumulator),
        .record      (depthwise_record),
        .relu        (relu_depthwise),
        .gate_clamp  (1'b0),
        .result      (depthwise_result)
    );

    // Pooling, gate and the projection side
    logic               projection_enable;
    logic [7:0]         projection_address;
    logic               reduce_enable;
    logic [7:0]         reduce_address;
    logic               expand_enable;
    logic [7:0]         expand_address;
    logic               engine_pool_enable;
    logic               engine_pool_write;
    logic [7:0]         engine_pool_address;
    logic [31:0]        engine_pool_write_data;
    logic               projection_active;
    logic [7:0]         operand;
    logic               operand_valid;
    logic               operand_first;
    logic               operand_high;
    logic               operand_replay;
    logic               gate_weights;
    logic [127:0]       gate_weight_data;
    logic               result_load;
    logic [4:0]         drain_select;
    logic signed [31:0] drain_result;
    logic signed [31:0] projection_accumulator;
    record_t            projection_record;
    logic               projection_relu;
    logic               projection_clamp;
    logic signed [8:0]  projection_result;
    logic               packer_valid;
    logic [4:0]         packer_index;
    logic               packer_last;

    pool_gate u_pool_gate (
        .clk                 (core_clk),
        .reset               (reset),
        .scan_enable         (scan_en),
        .job_start           (job_start),
        .expanded_channels   (expanded_channels),
        .groups              (groups),
        .output_channels     (output_channels),
        .reduced_channels    (reduced_channels),
        .pool_record         (pool_record),
        .schedule            (schedule),
        .requant_slot        (requant_slot),
        .pool_slot           (pool_slot),
        .depthwise_result    (depthwise_result[7:0]),
        .depthwise_valid     (depthwise_valid),
        .depthwise_lane      (depthwise_lane),
        .gate_start          (gate_start),
        .reload_request      (reload_request),
        .load_accepted       (load_accepted),
        .gate_busy           (gate_busy),
        .gate_done           (gate_done),
        .records_valid       (records_valid),
        .pool_enable         (engine_pool_enable),
        .pool_write          (engine_pool_write),
        .pool_address        (engine_pool_address),
        .pool_write_data     (engine_pool_write_data),
        .pool_read_data      (pool_read_data),
        .gate_read           (gate_read),
        .gate_read_address   (gate_read_address),
        .depthwise_data      (weight_read_data[1][125:0]),
        .reduce_enable       (reduce_enable),
        .reduce_address      (reduce_address),
        .reduce_data         (weight_read_data[3]),
        .expand_enable       (expand_enable),
        .expand_address      (expand_address),
        .expand_data         (weight_read_data[4]),
        .projection_enable   (projection_enable),
        .projection_address  (projection_address),
        .projection_active   (projection_active),
        .operand             (operand),
        .operand_valid       (operand_valid),
        .operand_first       (operand_first),
        .operand_high        (operand_high),
        .operand_replay      (operand_replay),
        .gate_weights        (gate_weights),
        .gate_weight_data    (gate_weight_data),
        .result_load         (result_load),
        .drain_select        (drain_select),
        .drain_result        (drain_result),
        .requant_accumulator (projection_accumulator),
        .requant_record      (projection_record),
        .requant_relu        (projection_relu),
        .requant_clamp       (projection_clamp),
        .requant_result      (projection_result),
        .packer_valid        (packer_valid),
        .packer_index        (packer_index),
        .packer_last         (packer_last)
    );

    projection_array u_projection_array (
        .clk             (core_clk),
        .reset           (reset),
        .scan_enable     (scan_en),
        .active          (projection_active),
        .operand         (operand),
        .operand_valid   (operand_valid),
        .operand_first   (operand_first),
        .operand_high    (operand_high),
        .operand_replay  (operand_replay),
        .gate_weights    (gate_weights),
        .projection_data (weight_read_data[2]),
        .gate_data       (gate_weight_data),
        .result_load     (result_load),
        .drain_select    (drain_select),
        .drain_result    (drain_result)
    );

    requantizer u_projection_requantizer (
        .clk         (core_clk),
        .accumulator (projection_accumulator),
        .record      (projection_record),
        .relu        (projection_relu),
        .gate_clamp  (projection_clamp),
        .result      (projection_result)
    );

    // Output beats and the status beat
    logic         beat_push;
    logic [127:0] beat_data;
    logic         beat_last;
    logic         status_room;
    logic         m_valid;

    output_packer u_output_packer (
        .clk             (core_clk),
        .reset           (reset),
        .output_channels (output_channels),
        .result          (projection_result[7:0]),
        .result_valid    (packer_valid),
        .result_index    (packer_index),
        .result_last     (packer_last),
        .beat_push       (beat_push),
        .beat_data       (beat_data),
        .beat_last       (beat_last)
    );

    // The status beat follows every result beat of its job
    always_ff @(posedge core_clk) begin
        if (reset) begin
            status_push <= 1'b0;
        end else begin
            status_push <= status_due && datapath_idle && status_room && !status_push;
        end
    end

    stream_out u_stream_out (
        .clk           (core_clk),
        .reset         (reset),
        .beat_push     (beat_push),
        .beat_data     (beat_data),
        .beat_last     (beat_last),
        .status_push   (status_push),
        .status_flags  (status_flags),
        .status_room   (status_room),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_valid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (m_axis_tready),
        .beat_taken    (beat_taken),
        .status_taken  (status_taken),
        .done          (done),
        .irq           (irq),
        .irq_clear     (irq_clear)
    );

    assign m_axis_tvalid = m_valid && !port_reset;

    // Memory ports: LOAD words while the datapath is idle, the engine otherwise
    logic [5:0] load_select;

    for (genvar m = 0; m < 6; m++) begin : load_decode
        assign load_select[m] = load_write && 4'(load_memory) == 4'(m);
    end

    assign weight_enable[0] = load_select[0] || expansion_weight_enable;
    assign weight_address[0] = load_select[0] ? load_address : expansion_weight_address;
    assign weight_enable[1] = load_select[1] || depthwise_memory_enable;
    assign weight_address[1] = load_select[1] ? load_address : depthwise_memory_address;
    assign weight_enable[2] = load_select[2] || projection_enable;
    assign weight_address[2] = load_select[2] ? load_address : projection_address;
    assign weight_enable[3] = load_select[3] || reduce_enable;
    assign weight_address[3] = load_select[3] ? load_address : reduce_address;
    assign weight_enable[4] = load_select[4] || expand_enable;
    assign weight_address[4] = load_select[4] ? load_address : expand_address;

    for (genvar m = 0; m < 5; m++) begin : weight_port
        assign weight_write[m] = load_select[m];
        assign weight_write_data[m] = load_data;
    end

    // Words 0 to 175 of u_pool_scale are the engine's own, LOAD writes there are dropped
    logic pool_load;

    assign pool_load = load_select[3'(MEMORY_POOL_SCALE)] && load_address >= RECORD_PROJECTION_BASE;
    assign pool_enable = pool_load || engine_pool_enable;
    assign pool_write = pool_load || engine_pool_write;
    assign pool_address = pool_load ? load_address : engine_pool_address;
    assign pool_write_data = pool_load ? load_data[31:0] : engine_pool_write_data;

    for (genvar b = 0; b < 4; b++) begin : line_port
        assign line_read_enable[b] = line_enable[b];
        assign line_read_address[b] = line_address;
        assign line_write_enable[b] = line_write[b];
        assign line_write_address[b] = line_store_address;
        assign line_write_data[b] = b[0] ? line_write_high : line_write_low;
    end

    // Weight memories
    sram_256x128 u_weights_expansion (
        .clk        (core_clk),
        .enable     (weight_enable[0]),
        .write      (weight_write[0]),
        .address    (weight_address[0]),
        .write_data (weight_write_data[0]),
        .read_data  (weight_read_data[0])
    );

    sram_256x128 u_weights_depthwise (
        .clk        (core_clk),
        .enable     (weight_enable[1]),
        .write      (weight_write[1]),
        .address    (weight_address[1]),
        .write_data (weight_write_data[1]),
        .read_data  (weight_read_data[1])
    );

    sram_256x128 u_weights_projection (
        .clk        (core_clk),
        .enable     (weight_enable[2]),
        .write      (weight_write[2]),
        .address    (weight_address[2]),
        .write_data (weight_write_data[2]),
        .read_data  (weight_read_data[2])
    );

    sram_256x128 u_weights_reduce (
        .clk        (core_clk),
        .enable     (weight_enable[3]),
        .write      (weight_write[3]),
        .address    (weight_address[3]),
        .write_data (weight_write_data[3]),
        .read_data  (weight_read_data[3])
    );

    sram_256x128 u_weights_gate_expand (
        .clk        (core_clk),
        .enable     (weight_enable[4]),
        .write      (weight_write[4]),
        .address    (weight_address[4]),
        .write_data (weight_write_data[4]),
        .read_data  (weight_read_data[4])
    );

    // Line buffer, pairs 0/1 and 2/3 hold the two row slots
    sram_2p_128x64 u_line_buffer_0 (
        .clk           (core_clk),
        .read_enable   (line_read_enable[0]),
        .read_address  (line_read_address[0]),
        .read_data     (line_read_data[0]),
        .write_enable  (line_write_enable[0]),
        .write_address (line_write_address[0]),
        .write_data    (line_write_data[0])
    );

    sram_2p_128x64 u_line_buffer_1 (
        .clk           (core_clk),
        .read_enable   (line_read_enable[1]),
        .read_address  (line_read_address[1]),
        .read_data     (line_read_data[1]),
        .write_enable  (line_write_enable[1]),
        .write_address (line_write_address[1]),
        .write_data    (line_write_data[1])
    );

    sram_2p_128x64 u_line_buffer_2 (
        .clk           (core_clk),
        .read_enable   (line_read_enable[2]),
        .read_address  (line_read_address[2]),
        .read_data     (line_read_data[2]),
        .write_enable  (line_write_enable[2]),
        .write_address (line_write_address[2]),
        .write_data    (line_write_data[2])
    );

    sram_2p_128x64 u_line_buffer_3 (
        .clk           (core_clk),
        .read_enable   (line_read_enable[3]),
        .read_address  (line_read_address[3]),
        .read_data     (line_read_data[3]),
        .write_enable  (line_write_enable[3]),
        .write_address (line_write_address[3]),
        .write_data    (line_write_data[3])
    );

    // Pooled sums, scales and records
    sram_256x32 u_pool_scale (
        .clk        (core_clk),
        .enable     (pool_enable),
        .write      (pool_write),
        .address    (pool_address),
        .write_data (pool_write_data),
        .read_data  (pool_read_data)
    );

endmodule
