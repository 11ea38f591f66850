// ============================================================================
// iprx_lane_fifo_check.sv    Registered-head FIFO against release 1.1's
// ============================================================================

module iprx_lane_fifo_check #(
    parameter int WIDTH = 18
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             clear,
    input  logic             write,
    input  logic [WIDTH-1:0] write_data,
    input  logic             read
);

    logic [WIDTH-1:0] reference_data;
    logic [WIDTH-1:0] grade_data;
    logic             started = 1'b0;
    logic             rst_n_before;

    iprx_lane_fifo_1_1 #(
        .WIDTH (WIDTH)
    ) u_reference (
        .clk        (clk),
        .rst_n      (rst_n),
        .clear      (clear),
        .write      (write),
        .write_data (write_data),
        .read       (read),
        .read_data  (reference_data)
    );

    iprx_lane_fifo #(
        .WIDTH (WIDTH)
    ) u_grade (
        .clk        (clk),
        .rst_n      (rst_n),
        .clear      (clear),
        .write      (write),
        .write_data (write_data),
        .read       (read),
        .read_data  (grade_data)
    );

    always_ff @(posedge clk) begin
        started      <= 1'b1;
        rst_n_before <= rst_n;
    end

    // Same power-up state
    // Both copies start from the same pointers and entries, and the head
    // register from any value.
    always_comb begin
        if (!started) begin
            assume (u_grade.write_pointer == u_reference.write_pointer);
            assume (u_grade.read_pointer == u_reference.read_pointer);
            for (int i = 0; i < 16; i++) begin
                assume (u_grade.entry[i] == u_reference.entry[i]);
            end
        end
    end

    // Deskew read enable
    // The deskew's reading flag is cleared by the same reset, so read is
    // never high while rst_n is low.
    always_comb begin
        if (!rst_n) begin
            assume (!read);
        end
    end

    // Shared state
    always_comb begin
        assert (u_grade.write_pointer == u_reference.write_pointer);
        assert (u_grade.read_pointer == u_reference.read_pointer);
        for (int i = 0; i < 16; i++) begin
            assert (u_grade.entry[i] == u_reference.entry[i]);
        end
    end

    // Read data
    // The reset clears the pointers at once and the head at the next edge,
    // so the first cycle of a reset is left out.
    always_comb begin
        if (started && (rst_n || !rst_n_before)) begin
            assert (grade_data == reference_data);
        end
    end

endmodule
