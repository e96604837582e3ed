// Depthwise window storage: the two-row line buffer in SRAM, the column delay
// of the current row in flops, and the fresh group from the expansion
// requantizer. For each slot it addresses the line buffer for taps 0 to 5,
// presents the tap operands to the lanes, and moves the column delay on.
// The column delay is two rings of eight group entries (columns cv-1 and
// cv-2). A pixel turns both rings eight times, once per group plus 8 - G
// extra turns, so the group being worked on is always at the ring tail.

module line_buffer
    import peipus_pkg::*;
(
    input  logic                       clk,
    input  logic                       reset,
    input  logic                       scan_enable,

    // Each unit reads its own offsets of the schedule and fields of the slot
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [SCHEDULE_LENGTH-1:0] schedule,
    input  slot_t                      slot,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [3:0]                 groups,

    input  logic [7:0]                 expanded,
    input  logic                       expanded_valid,

    output logic [3:0]                 read_enable,
    output logic [6:0]                 read_address,
    input  logic [63:0]                read_data_0,
    input  logic [63:0]                read_data_1,
    input  logic [63:0]                read_data_2,
    input  logic [63:0]                read_data_3,
    output logic [3:0]                 write_enable,
    output logic [6:0]                 write_address,
    output logic [63:0]                write_data_low,
    output logic [63:0]                write_data_high,

    output logic [127:0]               tap_operand
);

    // Fresh group, one byte shifted in per expansion result
    logic         fresh_clock;
    logic [127:0] fresh_q;

    clock_gate u_fresh_gate (
        .clk         (clk),
        .enable      (expanded_valid),
        .scan_enable (scan_enable),
        .gated_clk   (fresh_clock)
    );

    always_ff @(posedge fresh_clock) begin
        fresh_q <= {expanded, fresh_q[127:8]};
    end

    // Column delay rings
    localparam int COLUMN_UPDATE = 24;

    logic         column_clock;
    logic [2:0]   turns_q;
    logic         column_turn;
    logic [127:0] previous_q [8];
    logic [127:0] second_q [8];

    always_ff @(posedge clk) begin
        if (reset) begin
            turns_q <= '0;
        end else if (schedule[COLUMN_UPDATE] && slot.last_group) begin
            turns_q <= 3'(4'd8 - groups);
        end else if (turns_q != 3'd0) begin
            turns_q <= turns_q - 3'd1;
        end
    end

    assign column_turn = schedule[COLUMN_UPDATE] || (turns_q != 3'd0);

    clock_gate u_column_gate (
        .clk         (clk),
        .enable      (column_turn),
        .scan_enable (scan_enable),
        .gated_clk   (column_clock)
    );

    always_ff @(posedge column_clock) begin
        if (schedule[COLUMN_UPDATE]) begin
            previous_q[0] <= fresh_q;
            second_q[0] <= previous_q[7];
        end else begin
            previous_q[0] <= previous_q[7];
            second_q[0] <= second_q[7];
        end
        for (int i = 1; i < 8; i++) begin
            previous_q[i] <= previous_q[i - 1];
            second_q[i] <= second_q[i - 1];
        end
    end

    // Window columns of the slot
    logic [4:0] column_second;
    logic [3:0] column_previous;

    assign column_second = slot.column - 5'd2;
    assign column_previous = 4'(slot.column - 5'd1);

    // Line buffer reads: taps 0 to 2 from the pair of row rd, 3 to 5 from the other
    logic       read_start;
    logic       read_pair;
    logic [1:0] read_tap;
    logic       read_valid;
    logic [3:0] read_column;
    logic [1:0] read_pair_enable_q;
    logic       read_pair_q;
    logic       data_pair_q;

    always_comb begin
        read_start = 1'b1;
        read_pair = slot.row_parity;
        read_tap = 2'd0;
        read_valid = 1'b0;
        case (1'b1)
            schedule[10]: read_tap = 2'd0;
            schedule[11]: read_tap = 2'd1;
            schedule[12]: read_tap = 2'd2;
            schedule[14]: begin
                read_tap = 2'd0;
                read_pair = !slot.row_parity;
            end
            schedule[16]: begin
                read_tap = 2'd1;
                read_pair = !slot.row_parity;
            end
            schedule[18]: begin
                read_tap = 2'd2;
                read_pair = !slot.row_parity;
            end
            default: read_start = 1'b0;
        endcase
        read_column = 4'(column_second + 5'(read_tap));
        if (read_pair == slot.row_parity) begin
            read_valid = read_start && slot.row_valid[0] && slot.column_valid[read_tap];
        end else begin
            read_valid = read_start && slot.row_valid[1] && slot.column_valid[read_tap];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            read_pair_enable_q <= '0;
        end else begin
            read_pair_enable_q[0] <= read_valid && !read_pair;
            read_pair_enable_q[1] <= read_valid && read_pair;
        end
    end

    always_ff @(posedge clk) begin
        if (read_start) begin
            read_address <= {read_column, slot.group};
            read_pair_q <= read_pair;
        end
        data_pair_q <= read_pair_q;
    end

    assign read_enable = {read_pair_enable_q[1], read_pair_enable_q[1], read_pair_enable_q[0], read_pair_enable_q[0]};

    // Line buffer writes of the current row, column cv-1 then cv-2
    logic [1:0] write_pair_enable_q;
    logic       write_source_q;
    logic [127:0] write_word;

    always_ff @(posedge clk) begin
        if (reset) begin
            write_pair_enable_q <= '0;
        end else if (schedule[22]) begin
            write_pair_enable_q[0] <= slot.write_first && !slot.row_parity;
            write_pair_enable_q[1] <= slot.write_first && slot.row_parity;
        end else if (schedule[23]) begin
            write_pair_enable_q[0] <= slot.write_second && !slot.row_parity;
            write_pair_enable_q[1] <= slot.write_second && slot.row_parity;
        end else begin
            write_pair_enable_q <= '0;
        end
    end

    always_ff @(posedge clk) begin
        if (schedule[22]) begin
            write_address <= {column_previous, slot.group};
            write_source_q <= 1'b1;
        end else if (schedule[23]) begin
            write_address <= {column_second[3:0], slot.group};
            write_source_q <= 1'b0;
        end
    end

    assign write_word = write_source_q ? previous_q[7] : second_q[7];
    assign write_data_low = write_word[63:0];
    assign write_data_high = write_word[127:64];
    assign write_enable = {write_pair_enable_q[1], write_pair_enable_q[1], write_pair_enable_q[0], write_pair_enable_q[0]};

    // Tap operands, presented in the capture cycle of each tap. Taps of rows
    // rd-2 and rd-1 come from the line buffer, those of row rd from the column
    // delay and the fresh group.
    typedef enum logic [2:0] {
        SOURCE_ZERO,
        SOURCE_LINE,
        SOURCE_SECOND,
        SOURCE_PREVIOUS,
        SOURCE_FRESH
    } source_t;

    logic [127:0] line_data;
    logic [1:0]   capture_row;
    logic [1:0]   capture_column;
    source_t      capture_source;

    assign line_data = data_pair_q ? {read_data_3, read_data_2} : {read_data_1, read_data_0};

    always_comb begin
        capture_row = 2'd0;
        capture_column = 2'd0;
        capture_source = SOURCE_LINE;
        case (1'b1)
            schedule[12]: capture_column = 2'd0;
            schedule[13]: capture_column = 2'd1;
            schedule[14]: capture_column = 2'd2;
            schedule[16]: begin
                capture_row = 2'd1;
                capture_column = 2'd0;
            end
            schedule[18]: begin
                capture_row = 2'd1;
                capture_column = 2'd1;
            end
            schedule[20]: begin
                capture_row = 2'd1;
                capture_column = 2'd2;
            end
            schedule[21]: begin
                capture_row = 2'd2;
                capture_column = 2'd0;
                capture_source = SOURCE_SECOND;
            end
            schedule[22]: begin
                capture_row = 2'd2;
                capture_column = 2'd1;
                capture_source = SOURCE_PREVIOUS;
            end
            schedule[24]: begin
                capture_row = 2'd2;
                capture_column = 2'd2;
                capture_source = SOURCE_FRESH;
            end
            default: capture_source = SOURCE_ZERO;
        endcase
        if (!slot.row_valid[capture_row] || !slot.column_valid[capture_column]) begin
            capture_source = SOURCE_ZERO;
        end
    end

    always_comb begin
        unique case (capture_source)
            SOURCE_LINE:     tap_operand = line_data;
            SOURCE_SECOND:   tap_operand = second_q[7];
            SOURCE_PREVIOUS: tap_operand = previous_q[7];
            SOURCE_FRESH:    tap_operand = fresh_q;
            default:         tap_operand = '0;
        endcase
    end

endmodule
