// ------------------------------------------------------------------
// bsu_ring_node.sv : control ring framing and forwarding
// ------------------------------------------------------------------

module bsu_ring_node (
    input  logic        clk,
    input  logic        reset,
    input  logic        ring_in_valid,
    input  logic [15:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [15:0] ring_out_data,
    output logic        write_enable,
    output logic [7:0]  write_address,
    output logic [15:0] write_data,
    output logic [7:0]  read_address,
    input  logic [15:0] read_data
);

    localparam logic [6:0] NODE = 7'h11;

    // word position within a packet
    typedef enum logic [1:0] {
        WAIT   = 2'd0,
        IDLE   = 2'd1,
        HEADER = 2'd2,
        DATA   = 2'd3
    } position_t;

    position_t   position_q;
    position_t   position_next;
    logic        header_match_q;
    logic        header_write_q;
    logic [7:0]  header_address_q;
    logic        ring_out_valid_q;
    logic [15:0] ring_out_data_q;
    logic        forward;
    logic        header_word;
    logic        data_word;
    logic        read_word;

    always_comb begin
        if (!ring_in_valid) begin
            position_next = IDLE;
        end else if (position_q == WAIT) begin
            position_next = WAIT;
        end else if (position_q == IDLE) begin
            position_next = HEADER;
        end else begin
            position_next = DATA;
        end
    end

    // Stay silent after a reset until an idle cycle marks the next header,
    // because the reset may have ended in the middle of a packet.
    always_ff @(posedge clk) begin
        if (reset) begin
            position_q <= WAIT;
        end else begin
            position_q <= position_next;
        end
    end

    assign forward = ring_in_valid && (position_q != WAIT);
    assign header_word = ring_in_valid && (position_q == IDLE);
    assign data_word = ring_in_valid && (position_q == HEADER) && header_match_q;
    assign read_word = data_word && !header_write_q;

    // header
    always_ff @(posedge clk) begin
        if (header_word) begin
            header_match_q <= (ring_in_data[14:8] == NODE);
            header_write_q <= ring_in_data[15];
            header_address_q <= ring_in_data[7:0];
        end
    end

    // register access at the data word
    assign write_enable = data_word && header_write_q;
    assign write_address = header_address_q;
    assign write_data = ring_in_data;
    assign read_address = header_address_q;

    // output word
    always_ff @(posedge clk) begin
        if (reset) begin
            ring_out_valid_q <= 1'b0;
            ring_out_data_q <= 16'h0000;
        end else begin
            ring_out_valid_q <= forward;
            if (forward) begin
                ring_out_data_q <= read_word ? read_data : ring_in_data;
            end
        end
    end

    assign ring_out_valid = ring_out_valid_q;
    assign ring_out_data = ring_out_data_q;

endmodule
