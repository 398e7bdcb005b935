// Time-walk correction and clustering of one lane in the match domain.
// Entries are popped from the lane FIFO, the pixel offset is looked up in an
// EBR table and the walk term in a small table, and consecutive hits of one
// crossing that touch each other are merged into a cluster of up to four.
// A closed cluster and any control entry go to the bank as one command, so
// a cluster always reaches the bank ahead of the event that closed it.
module hit_cluster import trg_pkg::*, hit_pkg::*; #(
  parameter int REGION = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        fifo_valid,
  input  logic [35:0] fifo_data,
  output logic        fifo_pop,

  // table port of the register bus, the walk read one cycle after the
  // address and the offset two
  input  logic        walk_we,
  input  logic [3:0]  walk_addr,
  input  logic [7:0]  walk_data,
  output logic [7:0]  walk_rdata,
  input  logic        offset_we,
  input  logic [11:0] offset_addr,
  input  logic [3:0]  offset_data,
  output logic [3:0]  offset_rdata,

  output logic        cmd_valid,
  output bank_cmd_t   cmd,
  input  logic        cmd_ready
);

  logic advance;

  assign advance  = !cmd_valid || cmd_ready;
  assign fifo_pop = fifo_valid && advance;

  // tables
  // The offset block holds each entry less its default, so it starts from the
  // all-zero contents of a configured block and needs no 4096-entry init.
  // offset_default of the package in shifts and adds, to keep multipliers out
  function automatic logic [3:0] offset_formula(input logic [2:0] col, input logic [2:0] row);
    logic [2:0] sum;
    sum = {col[0], 2'b00} + col + {row[1:0], 1'b0} + row;
    return {1'b0, sum};
  endfunction

  logic [7:0] walk_table [16];
  logic [3:0] table_delta, table_base;
  logic [3:0] look_delta;

  // The block starts at its zero contents after configuration. Port A takes
  // the table port, port B the lookup.
  hit_ebr4096x4 offset_delta (
    .clk     (clk),
    .we_a    (offset_we),
    .addr_a  (offset_addr),
    .wdata_a (offset_data - offset_formula(offset_addr[8:6], offset_addr[2:0])),
    .rdata_a (table_delta),
    .re_b    (advance),
    .addr_b  (fifo_data[23:12]),
    .rdata_b (look_delta)
  );

  initial begin
    for (int i = 0; i < 16; i++) walk_table[i] = walk_default(4'(i));
  end

  // The offset read-back is registered here, beside its block, because the
  // block's output delay and the sum leave no time for the read-back
  // multiplexer across the die in the same cycle.
  always_ff @(posedge clk) begin
    if (walk_we) walk_table[walk_addr] <= walk_data;
    walk_rdata   <= walk_table[walk_addr];
    table_base   <= offset_formula(offset_addr[8:6], offset_addr[2:0]);
    offset_rdata <= table_delta + table_base;
  end

  // lookup
  logic        look_valid;
  logic [35:0] look_entry;
  logic [7:0]  look_walk;
  logic [3:0]  look_default, look_offset;

  always_ff @(posedge clk) begin
    if (advance) begin
      look_entry   <= fifo_data;
      look_walk    <= walk_table[fifo_data[3:0]];
      look_default <= offset_formula(fifo_data[20:18], fifo_data[14:12]);
    end
    if (rst)          look_valid <= 1'b0;
    else if (advance) look_valid <= fifo_valid;
  end

  assign look_offset = look_delta + look_default;

  // corrected time
  logic        is_hit;
  logic [7:0]  hit_bx;
  logic [5:0]  hit_col, hit_row;
  logic [7:0]  hit_toa;
  logic [3:0]  hit_tot;
  logic [11:0] hit_time;

  assign is_hit   = look_entry[35];
  assign hit_bx   = look_entry[31:24];
  assign hit_col  = look_entry[23:18];
  assign hit_row  = look_entry[17:12];
  assign hit_toa  = look_entry[11:4];
  assign hit_tot  = look_entry[3:0];
  assign hit_time = {2'b00, hit_toa, 2'b00} - {4'h0, look_walk} - {6'h0, look_offset, 2'b00};

  // open cluster
  logic        open;
  logic [7:0]  open_bx;
  logic [5:0]  prev_col, prev_row;
  logic [5:0]  seed_col, seed_row;
  logic [3:0]  seed_tot;
  logic [11:0] seed_time;
  logic [1:0]  size;

  // Columns are kept as the distances of the last hit from the cluster's
  // lowest and highest column. A cluster holds four hits at most, each within
  // one column of the one before, so both distances fit in two bits and
  // their sum is the column span.
  logic [1:0]  from_min, to_max;

  // one subtraction instead of two increments and three compares
  logic [6:0]  col_step, row_step;
  logic        col_near, row_near, step_left, step_right;

  assign col_step   = {1'b0, hit_col} - {1'b0, prev_col};
  assign row_step   = {1'b0, hit_row} - {1'b0, prev_row};
  assign step_left  = col_step == 7'h7F;
  assign step_right = col_step == 7'h01;
  assign col_near   = (col_step == 7'h00) || step_right || step_left;
  assign row_near   = (row_step == 7'h00) || (row_step == 7'h01) || (row_step == 7'h7F);

  logic        joins;
  logic [35:0] open_word;

  assign joins = open && (hit_bx == open_bx) && col_near && row_near && (size != 2'd3);

  assign open_word = {3'(REGION % 8), seed_col, 1'(REGION / 8), seed_row, seed_time,
                      from_min + to_max, seed_tot[3:2], size, 2'b00};

  always_ff @(posedge clk) begin
    if (rst) begin
      open      <= 1'b0;
      cmd_valid <= 1'b0;
    end else if (advance) begin
      cmd_valid       <= 1'b0;
      cmd.has_cluster <= 1'b0;
      cmd.has_control <= 1'b0;
      cmd.bx          <= open_bx;
      cmd.cluster     <= open_word;
      cmd.kind        <= look_entry[34:32];
      cmd.value       <= look_entry[11:0];
      if (look_valid) begin
        if (is_hit) begin
          if (open && !joins) begin
            cmd_valid       <= 1'b1;
            cmd.has_cluster <= 1'b1;
          end
          open <= 1'b1;
          if (joins) begin
            prev_col <= hit_col;
            prev_row <= hit_row;
            size     <= size + 2'd1;
            if (step_left) begin
              if (from_min != 2'd0) from_min <= from_min - 2'd1;
              to_max <= to_max + 2'd1;
            end
            if (step_right) begin
              if (to_max != 2'd0) to_max <= to_max - 2'd1;
              from_min <= from_min + 2'd1;
            end
            if (hit_tot > seed_tot) begin
              seed_col  <= hit_col;
              seed_row  <= hit_row;
              seed_tot  <= hit_tot;
              seed_time <= hit_time;
            end
          end else begin
            open_bx   <= hit_bx;
            prev_col  <= hit_col;
            prev_row  <= hit_row;
            seed_col  <= hit_col;
            seed_row  <= hit_row;
            seed_tot  <= hit_tot;
            seed_time <= hit_time;
            from_min  <= 2'd0;
            to_max    <= 2'd0;
            size      <= 2'd0;
          end
        end else begin
          open            <= 1'b0;
          cmd_valid       <= open || (look_entry[34:32] != E_BREAK);
          cmd.has_cluster <= open;
          cmd.has_control <= (look_entry[34:32] != E_BREAK);
        end
      end
    end
  end

endmodule
