module le_bank_queue
  import le_pkg::*;
#(
  parameter int KEY_W = 60
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic [1:0]            stage,
  input  qmeta_t [1:0]          stage_meta,
  input  logic [1:0][KEY_W-1:0] stage_key,

  input  logic [1:0][2:0]       read_addr,
  input  logic                  read_odd,
  input  logic                  fetch,
  input  logic                  fetch_pair,
  output qmeta_t                fetch_meta0,
  output qmeta_t                fetch_meta1,
  output logic [KEY_W-1:0]      fetch_key0,
  output logic [KEY_W-1:0]      fetch_key1
);

  localparam int ENTRY_W = $bits(qmeta_t) + KEY_W;

  // local copy of the stage
  // each queue registers the stage beside its RAMs, so the broadcast from the stage has a
  // cycle of its own. The write bits are kept, because le_dispatch holds the same flops for
  // the head blocks and synthesis would merge the two.
  logic [1:0]              write;
  logic [1:0][ENTRY_W-1:0] lane_entry;

  (* keep *)
  always_ff @(posedge clk)
    if (rst)
      write <= '0;
    else
      write <= stage;

  always_ff @(posedge clk)
    for (int l = 0; l < 2; l++)
      if (stage[l])
        lane_entry[l] <= {stage_meta[l], stage_key[l]};

  // write side
  // the pointer follows the head block's, and even and odd positions sit in separate RAMs
  logic [3:0]              write_ptr;
  logic [1:0][2:0]         write_addr;
  logic [1:0]              part_we;
  logic [1:0][ENTRY_W-1:0] part_wdata, part_rdata;

  assign write_addr[1] = write_ptr[3:1];
  assign write_addr[0] = write_ptr[3:1] + 3'(write_ptr[0]);

  always_ff @(posedge clk)
    if (rst)
      write_ptr <= '0;
    else
      write_ptr <= write_ptr + 4'(write[0]) + 4'(write[1]);

  for (genvar p = 0; p < 2; p++) begin : part
    assign part_we[p]    = |write && (write_ptr[0] == p[0] || &write);
    assign part_wdata[p] = (write_ptr[0] == p[0] && write[0]) ? lane_entry[0] : lane_entry[1];

    le_dispatch_lutram #(.WIDTH(ENTRY_W)) entries (
      .clk, .write (part_we[p]), .write_addr (write_addr[p]), .write_data (part_wdata[p]),
      .read_addr (read_addr[p]), .read_data (part_rdata[p]));
  end

  // fetch registers
  // both parts are registered as read and put in order behind the registers, which keeps
  // the odd-head select and its fanout out of the cycle that crosses from the head block
  logic [1:0][ENTRY_W-1:0] part_held;
  logic                    held_odd;

  always_ff @(posedge clk) begin
    part_held <= part_rdata;
    held_odd  <= read_odd;
  end

  assign {fetch_meta0, fetch_key0} = held_odd ? part_held[1] : part_held[0];
  assign {fetch_meta1, fetch_key1} = held_odd ? part_held[0] : part_held[1];

`ifndef SYNTHESIS
  // an entry is fetched only after its RAM write, so the entries fetched so far never exceed
  // those written before the grant cycle
  longint written_total, written_before, fetched_total;

  always_ff @(posedge clk)
    if (rst) begin
      written_total  <= 0;
      written_before <= 0;
      fetched_total  <= 0;
    end else begin
      written_total  <= written_total + longint'(write[0]) + longint'(write[1]);
      written_before <= written_total;
      if (fetch) begin
        fetched_total <= fetched_total + 1 + longint'(fetch_pair);
        if (fetched_total + 1 + longint'(fetch_pair) > written_before)
          $error("queue fetched %0d entries, only %0d were written before the grant",
                 fetched_total + 1 + longint'(fetch_pair), written_before);
      end
    end
`endif

endmodule
