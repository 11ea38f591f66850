# ============================================================================
# fifo_pointer.sed    Faulty FIFO: head loaded at the present pointer
# ============================================================================
s/^        case (read_pointer_next)$/        case (read_pointer)/
