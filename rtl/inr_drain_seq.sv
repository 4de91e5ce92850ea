// Close order, completion records and the drain field of the command word.
module inr_drain_seq (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        close_valid,
  input  logic [3:0]  close_slot,

  output logic [3:0]  read_slot,
  input  logic [15:0] read_tag,
  input  logic [7:0]  read_mask,
  input  logic [2:0]  read_cells_m1,
  input  logic [63:0] read_bitmap,
  input  logic [31:0] read_row_written,
  input  logic        read_timeout,
  input  logic        read_frame_error,

  input  logic        drain_credit,
  output logic        cmd_drain_valid,
  output logic [8:0]  cmd_drain_row,
  output logic [3:0]  cmd_drain_n,
  output logic [3:0]  cmd_drain_cell_k,
  output logic [3:0]  cmd_drain_slot_k,
  output logic        rec_valid,
  output logic [63:0] rec_data
);

  // CLOSE ORDER
  // Sixteen entries hold every slot, so the queue cannot overflow.
  logic [15:0][3:0] order;
  logic [3:0]       order_write;
  logic [3:0]       order_read;
  logic [4:0]       order_count;
  logic             order_pop;

  always_ff @(posedge clk) begin
    if (close_valid) begin
      order[order_write] <= close_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
    end else begin
      if (close_valid) begin
        order_write <= order_write + 4'd1;
      end
      if (order_pop) begin
        order_read <= order_read + 4'd1;
      end
      if (close_valid & ~order_pop) begin
        order_count <= order_count + 5'd1;
      end else if (order_pop & ~close_valid) begin
        order_count <= order_count - 5'd1;
      end
    end
  end

  // SEQUENCER
  logic [15:0] head_tag;
  logic [7:0]  head_mask;
  logic [2:0]  head_cells_m1;
  logic [63:0] head_bitmap;
  logic [31:0] head_row_written;
  logic        head_timeout;
  logic        head_frame_error;

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    COUNT,
    RECORD,
    DRAIN
  } drain_state_t;

  drain_state_t state;
  logic [5:0]   credits;
  logic         issue;
  logic [4:0]   row;
  logic         last_row;

  assign order_pop = (state == IDLE) & (order_count != 5'd0);
  assign issue = (state == DRAIN) & (credits != 6'd0);
  assign last_row = row == {head_cells_m1, 2'b11};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (order_pop) begin
            state <= FETCH;
          end
        end
        FETCH: begin
          state <= COUNT;
        end
        COUNT: begin
          state <= RECORD;
        end
        RECORD: begin
          state <= DRAIN;
        end
        default: begin
          if (issue & last_row) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (order_pop) begin
      read_slot <= order[order_read];
    end
  end

  always_ff @(posedge clk) begin
    if (state == RECORD) begin
      row <= '0;
    end else if (issue) begin
      row <= row + 5'd1;
    end
  end

  // DRAIN CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 6'd32;
    end else if (issue & ~drain_credit) begin
      credits <= credits - 6'd1;
    end else if (drain_credit & ~issue) begin
      credits <= credits + 6'd1;
    end
  end

  // HEAD SLOT
  always_ff @(posedge clk) begin
    if (state == FETCH) begin
      head_tag <= read_tag;
      head_mask <= read_mask;
      head_cells_m1 <= read_cells_m1;
      head_bitmap <= read_bitmap;
      head_row_written <= read_row_written;
      head_timeout <= read_timeout;
      head_frame_error <= read_frame_error;
    end
  end

  // CONTRIBUTOR COUNTS
  logic [7:0][3:0] cell_k_now;
  logic [7:0]      complete_now;
  logic [3:0]      slot_k_now;
  logic [3:0]      n_now;

  always_comb begin
    complete_now = head_mask;
    for (int c = 0; c < 8; c++) begin
      cell_k_now[c] = '0;
      for (int p = 0; p < 8; p++) begin
        cell_k_now[c] = cell_k_now[c] + 4'(head_bitmap[8*c + p]);
      end
      if (3'(c) <= head_cells_m1) begin
        complete_now = complete_now & head_bitmap[8*c +: 8];
      end
    end
    slot_k_now = '0;
    n_now = '0;
    for (int p = 0; p < 8; p++) begin
      slot_k_now = slot_k_now + 4'(complete_now[p]);
      n_now = n_now + 4'(head_mask[p]);
    end
  end

  logic [7:0][3:0] cell_k;
  logic [7:0]      complete_peers;
  logic [3:0]      slot_k;
  logic [3:0]      n;

  always_ff @(posedge clk) begin
    if (state == COUNT) begin
      cell_k <= cell_k_now;
      complete_peers <= complete_now;
      slot_k <= slot_k_now;
      n <= n_now;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      cmd_drain_valid <= 1'b0;
    end else begin
      rec_valid <= state == RECORD;
      cmd_drain_valid <= issue;
    end
  end

  // Reserved record bits are tied off rather than registered.
  logic [43:0] record;

  always_ff @(posedge clk) begin
    if (state == RECORD) begin
      record[15:0] <= head_tag;
      record[19:16] <= n;
      record[23:20] <= slot_k;
      record[27:24] <= {1'b0, head_cells_m1} + 4'd1;
      record[28] <= head_timeout;
      record[29] <= head_frame_error;
      record[39:32] <= complete_peers;
      record[43:40] <= read_slot;
    end
  end

  assign record[31:30] = 2'b00;
  assign rec_data = {20'd0, record};

  always_ff @(posedge clk) begin
    if (issue) begin
      cmd_drain_row <= {read_slot, row};
      cmd_drain_n <= n;
      cmd_drain_cell_k <= head_row_written[row] ? cell_k[row[4:2]] : 4'd0;
      cmd_drain_slot_k <= slot_k;
    end
  end

endmodule
