// ============================================================================
// iprx_lane_fifo.sv    Sixteen-word deskew FIFO with registered head
// ============================================================================

module iprx_lane_fifo #(
    parameter int WIDTH = 18
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             clear,
    input  logic             write,
    input  logic [WIDTH-1:0] write_data,
    input  logic             read,
    output logic [WIDTH-1:0] read_data
);

    logic [WIDTH-1:0] entry [16];
    logic [3:0]       write_pointer;
    logic [3:0]       read_pointer;
    logic [3:0]       read_pointer_next;
    logic [WIDTH-1:0] head_next;
    logic [WIDTH-1:0] head;

    // Next read pointer
    always_comb begin
        if (clear) begin
            read_pointer_next = '0;
        end else if (read) begin
            read_pointer_next = read_pointer + 4'd1;
        end else begin
            read_pointer_next = read_pointer;
        end
    end

    // Pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
        end else begin
            read_pointer <= read_pointer_next;
            if (clear) begin
                write_pointer <= '0;
            end else if (write) begin
                write_pointer <= write_pointer + 4'd1;
            end
        end
    end

    // Storage
    // Entries have no reset because a word is only read after it is written.
    always_ff @(posedge clk) begin
        if (write) begin
            entry[write_pointer] <= write_data;
        end
    end

    // Head register
    // The head is loaded with the entry at the pointer after this edge, so it
    // always equals entry[read_pointer] and the read multiplexer ends at a
    // flop. A word written to that entry in the same cycle is taken from
    // write_data.
    //
    // The read is written as a case on the pointer. Synthesis folds a head
    // loaded from entry[read_pointer_next] into a registered read address,
    // which puts the multiplexer back between the flops and read_data.
    always_comb begin
        case (read_pointer_next)
            4'd0:    head_next = entry[0];
            4'd1:    head_next = entry[1];
            4'd2:    head_next = entry[2];
            4'd3:    head_next = entry[3];
            4'd4:    head_next = entry[4];
            4'd5:    head_next = entry[5];
            4'd6:    head_next = entry[6];
            4'd7:    head_next = entry[7];
            4'd8:    head_next = entry[8];
            4'd9:    head_next = entry[9];
            4'd10:   head_next = entry[10];
            4'd11:   head_next = entry[11];
            4'd12:   head_next = entry[12];
            4'd13:   head_next = entry[13];
            4'd14:   head_next = entry[14];
            default: head_next = entry[15];
        endcase
        if (write && (write_pointer == read_pointer_next)) begin
            head_next = write_data;
        end
    end

    // The head has no reset. A reset clears the pointers at once but leaves
    // the head on its old word until the first edge in reset, which loads
    // entry[0] because read is low while rst_n is low (the deskew clears its
    // read enable with the same reset). The reset synchroniser releases
    // rst_n only after such an edge, and until then every register that
    // takes the head is held in reset or disabled by aligned_valid.
    always_ff @(posedge clk) begin
        head <= head_next;
    end

    assign read_data = head;

endmodule
