# Slice map of the two MAC arrays, read by the slice script and the slice check
#
# Each array stands against the pin side of its weight memory, level with the memory's read-data pins.
# Lane j takes the column from x_west + j * slice_width to x_west + (j + 1) * slice_width, where x_west is the
# array's west edge: the memory's west edge less slice_gap less 16 columns. The columns span slice_height
# from the memory's bottom edge. Registers stand at the column's west edge, one to a row slot, spread evenly
# from the bottom in the order of slice_rows. A group of several registers is interleaved by bit (bit 0 of
# each, then bit 1 of each), so that each product bit sits beside the accumulator bits that it feeds.
# A register that holds several words in one packed vector names its word width in slice_words.

set slice_lanes 16
set slice_width 3.5
set slice_height 37.0
set slice_gap 1.08

# Column width of an array whose memory's west edge is at memory_west (um). A part that sets
# slice_stream_width, the strip kept for the stream logic at the core's west edge, shares the
# width between that strip and the memory less slice_gap among the lanes instead.
proc slice_column_width {memory_west core_west} {
    global slice_width slice_stream_width slice_gap slice_lanes
    if {![info exists slice_stream_width] || $slice_stream_width eq ""} {
        return $slice_width
    }
    expr {($memory_west - $slice_gap - $core_west - $slice_stream_width) / $slice_lanes}
}

set slice_arrays {
    expansion {
        memory u_weights_expansion
        lane u_expansion_array.lane[%d].u_lane
        rows {{activation_q} {weight_q} {product_q accumulator_q}}
    }
    projection {
        memory u_weights_projection
        lane u_projection_array.lane[%d].u_lane
        rows {{operand_q} {weight_q} {product_q accumulator_q}}
    }
}

# The projection lanes keep outputs j and j + 16 in one vector, accumulator_q[63:0]
set slice_words {accumulator_q 32}
