// Shared sizes, packet codes and memory numbers of Peipus-SE

package peipus_pkg;

    // Array width, the memory maps hold for 16 only
    localparam int LANES = 16;

    // Shape limits
    localparam int MAX_CIN = 32;
    localparam int MAX_CEXP = 128;
    localparam int MAX_COUT = 32;
    localparam int MAX_CR = 32;
    localparam int MAX_WIDTH = 16;

    // Packet types
    localparam logic [3:0] TYPE_JOB = 4'd1;
    localparam logic [3:0] TYPE_LOAD = 4'd2;
    localparam logic [3:0] TYPE_STRIP = 4'd3;

    // Memory numbers of LOAD packets run from the expansion weights (0) to u_pool_scale
    localparam logic [3:0] MEMORY_POOL_SCALE = 4'd5;

    // Depthwise memory map
    localparam logic [7:0] RECORD_EXPANSION_BASE = 8'd72;
    localparam logic [7:0] RECORD_DEPTHWISE_BASE = 8'd96;
    localparam logic [7:0] RECORD_GATE_EXPAND_BASE = 8'd120;

    // Pooled-sum and scale memory map
    localparam logic [7:0] SCALE_BASE = 8'd128;
    localparam logic [7:0] RECORD_PROJECTION_BASE = 8'd176;
    localparam logic [7:0] RECORD_REDUCE_BASE = 8'd208;

    // Output queue entries, the head register included, and so the sequencer's
    // credits. A beat leaves up to 141 cycles after its pixel's issue decision,
    // so at two beats every 32 cycles seven are still out when the next pixel
    // asks for two.
    localparam int OUTPUT_ENTRIES = 9;

    // Status beat
    localparam logic [7:0] STATUS_TAG = 8'h5E;
    localparam int ERROR_SHORT = 0;
    localparam int ERROR_LONG = 1;
    localparam int ERROR_TYPE = 2;
    localparam int ERROR_LOAD = 3;
    localparam int ERROR_JOB = 4;
    localparam int ERROR_STRIP = 5;
    localparam int ERROR_ORDER = 6;
    localparam int ERROR_ANY = 7;

    // Requantization record, M in bits 15:0 and S in bits 20:16
    typedef struct packed {
        logic [4:0]  shift;
        logic [15:0] multiplier;
    } record_t;

    // Group pipeline. A slot is one group of one pixel, 16 or 32 cycles long,
    // and always starts on a 16-cycle boundary. The units act at fixed
    // offsets from the start of the slot after the expansion slot, so two
    // offsets that differ modulo 16 never meet on a shared port.
    localparam int SCHEDULE_LENGTH = 48;

    // Slot descriptor, handed down the group pipeline. The depthwise window of
    // a slot covers rows rd-2 to rd and columns column-2 to column, and the
    // valid bits (oldest first) say which of them lie inside the strip.
    typedef struct packed {
        logic       valid;
        logic       compute;
        logic       buffer;
        logic [2:0] group;
        logic       first_group;
        logic       last_group;
        logic       row_parity;
        logic [4:0] column;
        logic [2:0] row_valid;
        logic [2:0] column_valid;
        logic       write_first;
        logic       write_second;
        logic       output_valid;
        logic       output_pass;
        logic       output_last;
    } slot_t;

endpackage
