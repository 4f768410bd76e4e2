// Tap writer sending one packet of final taps for each slot.
module kp_tap_out (
    input  logic        clk,
    input  logic        rst_n,
    output logic [31:0] tap_tdata,
    output logic        tap_tvalid,
    output logic        tap_tlast,
    input  logic        tap_tready,
    input  logic        start,
    input  logic [3:0]  start_mask,
    input  logic [1:0]  start_stages,
    input  logic [15:0] start_slot,
    input  logic        clip,
    output logic        busy,
    output logic        tmem_rd_req,
    output logic [7:0]  tmem_rd_addr,
    input  logic        tmem_rd_grant,
    input  logic [31:0] tmem_rd_data
);

    localparam int DEPTH = 3;   // a read in flight and two more keep one word a cycle

    // Lowest cell of the mask above the given one, and whether there is one.
    function automatic logic [2:0] next_cell(input logic [3:0] mask, input logic [1:0] current);
        next_cell = 3'b000;
        for (int c = 3; c >= 0; c--) begin
            if (mask[c] && (c > int'(current))) begin
                next_cell = {1'b1, 2'(c)};
            end
        end
    endfunction

    function automatic logic [1:0] first_cell(input logic [3:0] mask);
        first_cell = 2'd0;
        for (int c = 3; c >= 0; c--) begin
            if (mask[c]) begin
                first_cell = 2'(c);
            end
        end
    endfunction

    logic [3:0] mask;
    logic       word_moves;

    assign word_moves = tap_tvalid && tap_tready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mask <= '0;
        end else if (start) begin
            mask <= start_mask;
        end
    end

    // SATURATION FLAG
    // Collected from the last stage's taps, which all come before the packet starts; the header takes
    // it and clears it at the start, so the next slot's taps cannot reach a header that is waiting.
    logic saturated;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            saturated <= 1'b0;
        end else if (start) begin
            saturated <= 1'b0;
        end else if (clip) begin
            saturated <= 1'b1;
        end
    end

    // READ REQUESTS
    logic [1:0] read_cell;
    logic [3:0] read_tap;
    logic       read_left;      // taps still to be read
    logic       read_pending;   // data of a granted read arrives this cycle
    logic [1:0] fifo_count;
    logic [2:0] read_next;
    logic       read_granted;

    assign tmem_rd_req = read_left && ((3'(fifo_count) + 3'(read_pending)) < 3'(DEPTH));
    assign tmem_rd_addr = {2'b00, read_cell, read_tap};
    assign read_granted = tmem_rd_req && tmem_rd_grant;
    assign read_next = next_cell(mask, read_cell);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_cell <= '0;
            read_tap <= '0;
            read_left <= 1'b0;
        end else if (start) begin
            read_cell <= first_cell(start_mask);
            read_tap <= '0;
            read_left <= start_mask != 4'd0;
        end else if (read_granted) begin
            read_tap <= read_tap + 4'd1;
            if (read_tap == 4'd15) begin
                read_cell <= read_next[1:0];
                read_left <= read_next[2];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= read_granted;
        end
    end

    // PREFETCH BUFFER
    // Read data of the tap memory goes straight into these registers.
    logic [23:0] fifo_data [DEPTH];
    logic [1:0]  fifo_write;
    logic [1:0]  fifo_read;
    logic        fifo_pop;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < DEPTH; k++) begin
                fifo_data[k] <= '0;
            end
        end else begin
            for (int k = 0; k < DEPTH; k++) begin
                if (read_pending && (fifo_write == 2'(k))) begin
                    fifo_data[k] <= tmem_rd_data[23:0];
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_write <= '0;
        end else if (read_pending) begin
            fifo_write <= (fifo_write == 2'(DEPTH - 1)) ? 2'd0 : fifo_write + 2'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_read <= '0;
        end else if (fifo_pop) begin
            fifo_read <= (fifo_read == 2'(DEPTH - 1)) ? 2'd0 : fifo_read + 2'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_count <= '0;
        end else if (read_pending != fifo_pop) begin
            fifo_count <= read_pending ? fifo_count + 2'd1 : fifo_count - 2'd1;
        end
    end

    // OUTPUT WORD
    logic [1:0] out_cell;
    logic [3:0] out_tap;
    logic [2:0] out_next;
    logic       out_free;

    assign out_next = next_cell(mask, out_cell);
    assign out_free = !tap_tvalid || word_moves;
    assign fifo_pop = busy && out_free && (fifo_count != 2'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_tvalid <= 1'b0;
        end else if (start) begin
            tap_tvalid <= 1'b1;
        end else if (out_free) begin
            tap_tvalid <= fifo_pop;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_tdata <= '0;
            tap_tlast <= 1'b0;
        end else if (start) begin
            tap_tdata <= {4'hA, start_mask, 1'b0, saturated, start_stages, 4'h0, start_slot};
            tap_tlast <= start_mask == 4'd0;
        end else if (fifo_pop) begin
            tap_tdata <= {out_cell, out_tap, 2'b00, fifo_data[fifo_read]};
            tap_tlast <= (out_tap == 4'd15) && !out_next[2];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_cell <= '0;
            out_tap <= '0;
        end else if (start) begin
            out_cell <= first_cell(start_mask);
            out_tap <= '0;
        end else if (fifo_pop) begin
            out_tap <= out_tap + 4'd1;
            if (out_tap == 4'd15) begin
                out_cell <= out_next[1:0];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else if (start) begin
            busy <= 1'b1;
        end else if (word_moves && tap_tlast) begin
            busy <= 1'b0;
        end
    end

endmodule
