module le_link_tag_map (
  input  logic                                    clk,
  input  logic                                    rst,

  input  logic                                    set_valid,
  input  logic [le_link_pkg::TAGS_PER_NOTE-1:0]   set_mask,
  input  logic [10*le_link_pkg::TAGS_PER_NOTE-1:0] set_tags,

  input  logic [7:0]                              base,
  output logic [7:0]                              clear_seq,
  output logic                                    ready,

  input  logic                                    slot_write,
  input  logic [3:0]                              slot_frame,
  input  logic [4:0]                              slot_index,
  input  logic [1:0]                              slot_count,
  input  logic [1:0]                              slot_used,
  input  logic [1:0][9:0]                         slot_tags,

  input  logic                                    scan_start,
  output logic                                    owed_valid,
  output logic [9:0]                              owed_tag,
  input  logic                                    owed_take
);

  import le_link_pkg::*;

  localparam int PORTS  = 4;
  localparam int GROUPS = (le_pkg::REPLY_SLOTS + PORTS - 1) / PORTS;

  // tags of every reply slot of the frames in the replay window, one RAM per slot modulo four,
  // so that a cycle's two neighbouring slots are always written into different RAMs
  logic [10:0] list_read [PORTS];
  logic [2:0]  group;
  logic [6:0]  read_address;

  assign read_address = {clear_seq[3:0], group};

  // slots are registered on arrival and once more per RAM, as a list is read only once its
  // frame is acknowledged
  logic            written;
  logic [3:0]      written_frame;
  logic [4:0]      written_index;
  logic [1:0]      written_count;
  logic [1:0]      written_used;
  logic [1:0][9:0] written_tags;

  always_ff @(posedge clk) begin
    written       <= slot_write;
    written_frame <= slot_frame;
    written_index <= slot_index;
    written_count <= slot_count;
    written_used  <= slot_used;
    written_tags  <= slot_tags;
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_list
    logic [10:0] list [128];
    logic        write, write_q;
    logic [10:0] entry, entry_q;
    logic [2:0]  slot_group, slot_group_q;
    logic [3:0]  frame_q;

    always_comb begin
      write      = 1'b0;
      entry      = '0;
      slot_group = '0;
      for (int k = 0; k < 2; k++) begin
        logic [4:0] position;
        position = written_index + 5'(k);
        if (written && k < int'(written_count) && position[1:0] == 2'(p)) begin
          write      = 1'b1;
          entry      = {written_used[k], written_tags[k]};
          slot_group = position[4:2];
        end
      end
    end

    always_ff @(posedge clk) begin
      write_q      <= write;
      entry_q      <= entry;
      slot_group_q <= slot_group;
      frame_q      <= written_frame;
      if (write_q)
        list[{frame_q, slot_group_q}] <= entry_q;
      list_read[p] <= list[read_address];
    end
  end

  // clear engine: the tags of each acknowledged frame, four slots a cycle, before any later set
  // It follows the acknowledged base alone and is not reset with the framer, so a transmit
  // reset never leaves a frame half cleared.
  logic [7:0] clear_next = '0;
  logic [2:0] read_group = '0;
  logic       reading    = 1'b0;
  logic       read_done, clear_busy;

  assign group     = read_group;
  assign clear_seq = clear_next;
  assign read_done = read_group == 3'(GROUPS - 1);

  always_ff @(posedge clk) begin
    reading <= clear_next != base;
    if (clear_next != base) begin
      read_group <= read_done ? '0 : read_group + 1'b1;
      if (read_done)
        clear_next <= clear_next + 1'b1;
    end
  end

  // one write stage for sets and clears, which never share a cycle: each port's tag as a row
  // and a column of the 32 x 32 map, both one-hot
  logic [31:0]      write_row [PORTS];
  logic [31:0]      write_column [PORTS];
  logic [PORTS-1:0] write_port;
  logic             write_value;
  logic             set_taken;
  logic [2:0]       read_group_last;

  function automatic logic [31:0] one_hot(logic [4:0] index);
    return 32'd1 << index;
  endfunction

  always_ff @(posedge clk) begin
    read_group_last <= group;
    write_value     <= !reading;
    for (int p = 0; p < PORTS; p++) begin
      logic       enable;
      logic [9:0] tag;
      if (reading) begin
        enable = list_read[p][10] && PORTS * int'(read_group_last) + p < le_pkg::REPLY_SLOTS;
        tag    = list_read[p][9:0];
      end else begin
        enable = set_taken && set_mask[p];
        tag    = set_tags[10*p +: 10];
      end
      write_port[p]   <= enable;
      write_row[p]    <= enable ? one_hot(tag[9:5]) : '0;
      write_column[p] <= one_hot(tag[4:0]);
    end
  end

  // the map, cleared only at configuration
  logic [31:0][31:0] map = '0;

  for (genvar r = 0; r < 32; r++) begin : g_row
    for (genvar c = 0; c < 32; c++) begin : g_column
      logic hit;

      always_comb begin
        hit = 1'b0;
        for (int p = 0; p < PORTS; p++)
          hit = hit || (write_row[p][r] && write_column[p][c]);
      end

      always_ff @(posedge clk)
        if (hit)
          map[r][c] <= write_value;
    end
  end

  // scan: after an exchange, every row holding a tag is copied into the owed rows in one pass,
  // so tags set later are never answered with an error
  logic       scanning, scan_wait;
  logic [5:0] scan_row;
  logic       row_valid;
  logic [4:0] row_index;
  logic [31:0] row_bits;

  // A note is taken once the last clear has been read, since its tags reach the write stage
  // two cycles later, after that clear. The flag is registered, so the framer holds notes for
  // two cycles after an acknowledgement, until a moved base shows here.
  assign clear_busy = reading || clear_next != base || (|write_port && !write_value);
  assign set_taken  = set_valid && !reading;

  // The scan starts from a registered copy of the idle clear engine. The exchange's base
  // arrives with scan_wait, so the copy is trusted only from the second cycle of the wait.
  logic clear_idle, scan_waited;

  always_ff @(posedge clk) begin
    ready       <= clear_next == base && !scanning && !scan_wait && !scan_start;
    clear_idle  <= !clear_busy && !(|write_port);
    scan_waited <= scan_wait && !scan_start;
  end

  // a row is read in two steps, one of eight rows in each quarter and then the quarter
  logic [3:0][31:0] quarter_bits;
  logic [4:0]       quarter_index;
  logic             quarter_valid;

  always_ff @(posedge clk)
    if (rst) begin
      scan_wait     <= 1'b0;
      scanning      <= 1'b0;
      scan_row      <= '0;
      quarter_valid <= 1'b0;
      row_valid     <= 1'b0;
    end else begin
      quarter_valid <= scanning;
      quarter_index <= scan_row[4:0];
      for (int q = 0; q < 4; q++)
        quarter_bits[q] <= map[{2'(q), scan_row[2:0]}];
      row_valid <= quarter_valid;
      row_index <= quarter_index;
      row_bits  <= quarter_bits[quarter_index[4:3]];
      if (scan_start) begin
        scan_wait     <= 1'b1;
        scanning      <= 1'b0;
        quarter_valid <= 1'b0;
        row_valid     <= 1'b0;
      end else if (scan_wait && scan_waited && clear_idle) begin
        scan_wait <= 1'b0;
        scanning  <= 1'b1;
        scan_row  <= '0;
      end else if (scanning) begin
        scanning <= !scan_row[5] && scan_row != 6'd31;
        scan_row <= scan_row + 1'b1;
      end
    end

  // owed rows, then one error reply a cycle from the head row, lowest tag first
  // Every row is queued, empty or not, so the queue's write needs no test of the row. The
  // lowest tag is isolated with a carry chain, and an emptied head row is replaced a cycle
  // later, so no priority encoder sits in a loop.
  logic [36:0] owed_rows [32];
  logic [5:0]  owed_write, owed_read;
  logic [4:0]  head_row;
  logic [31:0] head_bits, head_rest, head_lowest;
  logic        head_empty, out_free;

  assign head_rest   = head_bits & (head_bits - 1'b1);
  assign head_lowest = head_bits & ~(head_bits - 1'b1);
  assign head_empty  = head_bits == 0;
  assign out_free    = !owed_valid || owed_take;

  function automatic logic [31:0] columns_with(logic [2:0] b);
    for (int c = 0; c < 32; c++) begin
      logic [4:0] column;
      column          = 5'(c);
      columns_with[c] = column[b];
    end
  endfunction

  always_ff @(posedge clk)
    if (row_valid)
      owed_rows[owed_write[4:0]] <= {row_index, row_bits};

  always_ff @(posedge clk)
    if (rst || scan_start) begin
      owed_write <= '0;
      owed_read  <= '0;
      head_bits  <= '0;
      owed_valid <= 1'b0;
    end else begin
      if (row_valid)
        owed_write <= owed_write + 1'b1;

      if (out_free) begin
        owed_valid    <= !head_empty;
        owed_tag[9:5] <= head_row;
        for (int b = 0; b < 5; b++)
          owed_tag[b] <= |(head_lowest & columns_with(3'(b)));
      end

      if (head_empty) begin
        if (owed_read != owed_write) begin
          {head_row, head_bits} <= owed_rows[owed_read[4:0]];
          owed_read             <= owed_read + 1'b1;
        end
      end else if (out_free) begin
        head_bits <= head_rest;
      end
    end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (set_valid && reading)
      $error("tags offered to the map during a clear");

  // every set finds its tag clear, and every clear finds its tag set
  function automatic logic [4:0] highest_bit(logic [31:0] bits);
    highest_bit = '0;
    for (int b = 0; b < 32; b++)
      if (bits[b])
        highest_bit = 5'(b);
  endfunction

  always @(posedge clk)
    for (int p = 0; p < PORTS; p++) begin
      logic [4:0]  row, column;
      logic [31:0] map_row;
      row     = highest_bit(write_row[p]);
      column  = highest_bit(write_column[p]);
      map_row = map[row];
      if (write_port[p] && map_row[column] == write_value)
        $error("tag %0d %s twice", {row, column}, write_value ? "set" : "cleared");
    end
`endif

endmodule
