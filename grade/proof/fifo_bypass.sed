# ============================================================================
# fifo_bypass.sed    Faulty FIFO: head never takes the write
# ============================================================================
s/^        if (write && (write_pointer == read_pointer_next)) begin$/        if (1'b0) begin/
