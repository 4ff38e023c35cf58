module rx_fifo_read #(
    parameter int AW = 6
) (
    input  logic             clk,
    input  logic             por_n,
    input  logic             srst_n,
    input  logic [(1<<AW)-1:0][31:0] fifo_words,
    input  logic [AW-1:0]    commit_gray,
    output logic [AW-1:0]    rd_gray,
    output logic [31:0]      word0,
    output logic [31:0]      word1,
    output logic [AW:0]      avail,
    input  logic [1:0]       pop,
    input  logic             packet_end,
    input  logic             flush,
    output logic             flushing,
    output logic             cnt_flush
);

    function automatic logic [AW-1:0] gray_to_binary(input logic [AW-1:0] gray);
        logic [AW-1:0] binary;
        binary[AW-1] = gray[AW-1];
        for (int i = AW - 2; i >= 0; i--) begin
            binary[i] = binary[i + 1] ^ gray[i];
        end
        return binary;
    endfunction

    logic [AW-1:0] commit_gray_sync;
    logic [AW-1:0] committed;
    logic [AW-1:0] counted;
    logic          count_next;
    logic [1:0]    count_type;
    logic [2:0]    count_length;
    logic [AW:0]   write_pointer;
    logic [AW:0]   read_pointer;
    logic [AW-1:0] second_index;
    logic [AW:0]   packet_start;
    logic          rewind;
    logic [AW:0]   read_base;
    logic [AW-1:0] second_base;
    logic [AW-1:0] flush_count;
    logic [AW:0]   flush_left;
    logic [2:0] head_length;
    logic       drop_head;
    logic [2:0] advance;

    // committed packets from the receiver, counted into the write pointer one packet a
    // cycle from the type bits of each first word
    sync_bit #(
        .WIDTH (AW)
    ) u_commit_sync (
        .clk   (clk),
        .rst_n (por_n),
        .d     (commit_gray),
        .q     (commit_gray_sync)
    );

    assign committed = gray_to_binary(commit_gray_sync);
    assign count_type = fifo_words[{write_pointer[AW-1:1], 1'b0}][31:30];
    assign count_next = (counted != committed) && !(flushing && (counted == flush_count));

    always_comb begin
        case (count_type)
            2'b10: count_length = 3'd6;
            2'b01: count_length = 3'd4;
            default: count_length = 3'd2;
        endcase
    end

    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            counted <= '0;
            write_pointer <= '0;
        end else if (count_next) begin
            counted <= counted + 1'b1;
            write_pointer <= write_pointer + (AW + 1)'(count_length);
        end
    end

    // head words from the even and the odd half of the storage
    logic [31:0] even_word;
    logic [31:0] odd_word;

    assign even_word = fifo_words[{second_index[AW-1:1], 1'b0}];
    assign odd_word = fifo_words[{read_pointer[AW-1:1], 1'b1}];
    assign word0 = read_pointer[0] ? odd_word : even_word;
    assign word1 = read_pointer[0] ? even_word : odd_word;
    assign avail = write_pointer - read_pointer;

    // flush, one whole packet a cycle
    always_comb begin
        case (word0[31:24])
            8'h7C: head_length = 3'd4;
            8'h9C: head_length = 3'd6;
            default: head_length = 3'd2;
        endcase
    end

    assign flush_left = write_pointer - read_pointer;
    // the head's type is decoded only while published words remain, never from empty storage
    assign drop_head = flushing && (flush_left != 0) && (32'(flush_left) >= 32'(head_length));

    // the count stops at the packets committed at the flush edge until they are dropped
    always_ff @(posedge clk) begin
        if (!srst_n) begin
            flushing <= 1'b0;
            flush_count <= '0;
            cnt_flush <= 1'b0;
        end else begin
            cnt_flush <= drop_head;
            if (flush) begin
                flushing <= 1'b1;
                flush_count <= committed;
            end else if (flushing && !drop_head && (counted == flush_count)) begin
                flushing <= 1'b0;
            end
        end
    end

    // read pointer
    always_comb begin
        if (!srst_n) begin
            advance = 3'd0;
        end else if (flushing) begin
            advance = drop_head ? head_length : 3'd0;
        end else begin
            advance = {1'b0, pop};
        end
    end

    // a core reset returns the read pointer to the start of a packet cut by it.
    // A dropped packet is final at once, because its count is taken at the reset edge.
    assign rewind = !srst_n && !cnt_flush;
    assign read_base = rewind ? packet_start : read_pointer;
    assign second_base = rewind ? packet_start[AW-1:0] + AW'(1) : second_index;

    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            read_pointer <= '0;
            second_index <= 1;
        end else begin
            read_pointer <= read_base + (AW + 1)'(advance);
            second_index <= second_base + AW'(advance);
        end
    end

    // start of the packet being read, moved a cycle after its last pop
    always_ff @(posedge clk or negedge por_n) begin
        if (!por_n) begin
            packet_start <= '0;
        end else if (cnt_flush || (srst_n && packet_end)) begin
            packet_start <= read_pointer;
        end
    end

    // published in pairs of words, so one step a cycle keeps up with two words a
    // cycle. The words of a packet being read stay protected until it ends.
    gray_stepper #(
        .WIDTH (AW)
    ) u_publish (
        .clk    (clk),
        .rst_n  (por_n),
        .target (packet_start[AW:1]),
        .gray   (rd_gray),
        .value  ()
    );

endmodule
