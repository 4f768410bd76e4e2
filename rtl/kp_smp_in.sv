// Sample writer that frames slots into the two slot buffers and tracks their state.
module kp_smp_in (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [23:0] smp_tdata,
    input  logic        smp_tvalid,
    input  logic        smp_tlast,
    output logic        smp_tready,
    output logic [1:0]  buf_wr_en,
    output logic [8:0]  buf_wr_addr,
    output logic [63:0] buf_wr_data,
    output logic        slot_waiting,
    output logic        slot_waiting_buf,
    input  logic        slot_start,
    input  logic        slot_start_buf,
    input  logic        slot_free,
    input  logic        slot_free_buf
);

    localparam logic [9:0] LAST_CHIP = 10'd863;

    typedef enum logic [1:0] {
        BUF_FREE,
        BUF_FILLING,
        BUF_WAITING,
        BUF_PROCESSING
    } buf_state_t;

    buf_state_t buf_state [2];
    buf_state_t buf_next [2];
    logic       fill_buf;       // buffer that the writer fills
    logic [9:0] chip;           // position of the next sample
    logic       dropping;       // discarding up to the next tlast

    logic sample_moves;
    logic writer_blocked;       // the buffer to fill is waiting or processing
    logic keep_sample;
    logic slot_complete;
    logic slot_short;
    logic slot_long;

    assign smp_tready = rst_n && !writer_blocked;
    assign sample_moves = smp_tvalid && smp_tready;
    assign keep_sample = sample_moves && !dropping;
    assign slot_complete = keep_sample && smp_tlast && (chip == LAST_CHIP);
    assign slot_short = keep_sample && smp_tlast && (chip != LAST_CHIP);
    assign slot_long = keep_sample && !smp_tlast && (chip == LAST_CHIP);

    // FRAMING
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chip <= '0;
            dropping <= 1'b1;
            fill_buf <= 1'b0;
        end else if (sample_moves) begin
            if (dropping) begin
                dropping <= !smp_tlast;
            end else if (smp_tlast || (chip == LAST_CHIP)) begin
                chip <= '0;
                dropping <= slot_long;
                fill_buf <= fill_buf ^ slot_complete;
            end else begin
                chip <= chip + 10'd1;
            end
        end
    end

    // BUFFER STATES
    always_comb begin
        for (int b = 0; b < 2; b++) begin
            buf_next[b] = buf_state[b];
            if (keep_sample && (fill_buf == 1'(b))) begin
                if (slot_complete) begin
                    buf_next[b] = BUF_WAITING;
                end else if (slot_short || slot_long) begin
                    buf_next[b] = BUF_FREE;
                end else begin
                    buf_next[b] = BUF_FILLING;
                end
            end else if (slot_start && (slot_start_buf == 1'(b))) begin
                buf_next[b] = BUF_PROCESSING;
            end else if (slot_free && (slot_free_buf == 1'(b))) begin
                buf_next[b] = BUF_FREE;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buf_state[0] <= BUF_FREE;
            buf_state[1] <= BUF_FREE;
        end else begin
            buf_state[0] <= buf_next[0];
            buf_state[1] <= buf_next[1];
        end
    end

    // WRITER READY
    // The block is registered from the next buffer states, so that smp_tready is this flop and the
    // internal reset with one gate between them and the port.
    logic fill_next;

    assign fill_next = fill_buf ^ slot_complete;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writer_blocked <= 1'b0;
        end else begin
            writer_blocked <= (buf_next[fill_next] == BUF_WAITING) || (buf_next[fill_next] == BUF_PROCESSING);
        end
    end

    assign slot_waiting = (buf_state[0] == BUF_WAITING) || (buf_state[1] == BUF_WAITING);

    // With both slots waiting, the writer has moved back to the buffer that completed first.
    assign slot_waiting_buf = ((buf_state[0] == BUF_WAITING) && (buf_state[1] == BUF_WAITING)) ? fill_buf
                              : (buf_state[1] == BUF_WAITING);

    // SAMPLE WORDS
    // The even chip waits in the low half until the odd chip completes the word.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buf_wr_data[23:0] <= '0;
        end else if (keep_sample && !chip[0]) begin
            buf_wr_data[23:0] <= smp_tdata;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buf_wr_data[55:32] <= '0;
            buf_wr_addr <= '0;
        end else if (keep_sample && chip[0]) begin
            buf_wr_data[55:32] <= smp_tdata;
            buf_wr_addr <= chip[9:1];
        end
    end

    assign buf_wr_data[31:24] = 8'h00;
    assign buf_wr_data[63:56] = 8'h00;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buf_wr_en <= '0;
        end else begin
            buf_wr_en[0] <= keep_sample && chip[0] && !fill_buf;
            buf_wr_en[1] <= keep_sample && chip[0] && fill_buf;
        end
    end

endmodule
