// AXI4 read manager and fill writer of the parameter cache
//
// A fetch from the replay queue passes an address register, where the record address is summed
// over two cycles, then takes the lowest free ID and goes out as one INCR burst of `length`
// beats. R beats land in a two-entry skid buffer, so l2_rready can come from a flop, and the
// oldest beat is written into plane bank k % 4, row {slot, k / 4}, unless a plane read uses that
// bank in the same cycle. Beat 0 also carries the descriptor, and the last beat makes the slot
// ready. Both reach the slot array a cycle after the bank write, from registers. A beat belongs
// to a read only if that read is outstanding at the edge where the beat is taken, from its AR
// handshake until the beat that ends it, and that decision travels with the beat.
module vit_cache_reader (
  input  logic         clk,
  input  logic         gated_clock,
  input  logic         rst_n,
  input  logic         reset,

  input  logic [39:8]  base,
  input  logic [4:0]   length,

  input  logic         fetch_valid,
  input  logic [15:0]  fetch_tag,
  input  logic [5:0]   fetch_slot,
  output logic         fetch_take,

  // plane reads in this cycle, and whether the unit clock runs in the next
  input  logic [3:0]   read_bank,
  input  logic         open_next,

  output logic         l2_arvalid,
  input  logic         l2_arready,
  output logic [39:0]  l2_araddr,
  output logic [7:0]   l2_arlen,
  output logic [1:0]   l2_arid,
  input  logic         l2_rvalid,
  output logic         l2_rready,
  input  logic [127:0] l2_rdata,
  input  logic [1:0]   l2_rresp,
  input  logic         l2_rlast,
  input  logic [1:0]   l2_rid,

  output logic [3:0]   fill_write,
  output logic [7:0]   fill_row,
  output logic [127:0] fill_data,

  output logic         capture,
  output logic [5:0]   capture_slot,
  output logic [3:0]   capture_varyings,
  output logic         capture_fp16,
  output logic         complete,
  output logic [5:0]   complete_slot,
  output logic         complete_error,

  output logic         error_event,
  output logic         busy
);

  // read IDs, reserved from the AR register load until the last beat is written
  logic [3:0]        id_busy;
  logic [3:0]        id_outstanding;
  logic [3:0][3:0]   id_taken;
  logic [3:0][5:0]   id_slot;
  logic [3:0][3:0]   id_beat;
  logic [3:0]        id_failed;
  logic [1:0]        free_id;

  always_comb begin
    free_id = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (!id_busy[i]) begin
        free_id = 2'(i);
      end
    end
  end

  // Records are 256-byte aligned, so the tag adds to bits 39:8 only. The sum takes two steps:
  // the low byte, and whether the next byte generates or propagates a carry, as a read enters the
  // address register, and the rest as it moves on to the AR register. The base is copied beside
  // them, its upper half also plus one. It changes only while the cache is idle, long before the
  // next read.
  logic [15:0] base_low;
  logic [15:0] base_high;
  logic [15:0] base_above;

  always_ff @(posedge gated_clock) begin
    base_low <= base[23:8];
    base_high <= base[39:24];
    base_above <= base[39:24] + 16'd1;
  end

  // address register
  logic       address_valid;
  logic [8:0] address_low;
  logic       address_generate;
  logic       address_propagate;
  logic [7:0] address_tag;
  logic [5:0] address_slot;
  logic       ar_load;

  assign ar_load = ~l2_arvalid & address_valid & ~(&id_busy);
  assign fetch_take = fetch_valid & (~address_valid | ar_load);

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= fetch_take | (address_valid & ~ar_load);
    end
  end

  always_ff @(posedge gated_clock) begin
    if (fetch_take) begin
      address_low <= {1'b0, base_low[7:0]} + {1'b0, fetch_tag[7:0]};
      address_generate <= ({1'b0, base_low[15:8]} + {1'b0, fetch_tag[15:8]}) > 9'd255;
      address_propagate <= (base_low[15:8] ^ fetch_tag[15:8]) == 8'hFF;
      address_tag <= fetch_tag[15:8];
      address_slot <= fetch_slot;
    end
  end

  // AR channel
  logic [7:0] high_sum;
  logic       carry;

  assign high_sum = base_low[15:8] + address_tag + 8'(address_low[8]);
  assign carry = address_generate | (address_propagate & address_low[8]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_arvalid <= 1'b0;
    end else begin
      l2_arvalid <= ar_load | (l2_arvalid & ~l2_arready);
    end
  end

  always_ff @(posedge gated_clock) begin
    if (ar_load) begin
      l2_araddr <= {carry ? base_above : base_high, high_sum, address_low[7:0], 8'h00};
      l2_arlen <= {3'd0, length - 5'd1};
      l2_arid <= free_id;
    end
  end

  // outstanding reads, as seen at the R port
  logic       ar_handshake;
  logic       push;
  logic       push_expected;
  logic       push_ends;
  logic [3:0] last_beat;

  assign ar_handshake = l2_arvalid & l2_arready;
  assign last_beat = 4'(length - 5'd1);
  assign push_expected = id_outstanding[l2_rid];
  assign push_ends = l2_rlast | (id_taken[l2_rid] == last_beat);

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      id_outstanding <= 4'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (ar_handshake && l2_arid == 2'(i)) begin
          id_outstanding[i] <= 1'b1;
        end else if (push && push_expected && push_ends && l2_rid == 2'(i)) begin
          id_outstanding[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    for (int i = 0; i < 4; i++) begin
      if (ar_handshake && l2_arid == 2'(i)) begin
        id_taken[i] <= 4'd0;
      end else if (push && push_expected && l2_rid == 2'(i)) begin
        id_taken[i] <= id_taken[i] + 4'd1;
      end
    end
  end

  // R skid buffer
  logic [1:0][1:0]   entry_id;
  logic [1:0][1:0]   entry_resp;
  logic [1:0]        entry_last;
  logic [1:0]        entry_expected;
  logic [1:0][127:0] entry_data;
  logic              write_pointer;
  logic              read_pointer;
  logic [1:0]        count;
  logic              pop;
  logic [1:0]        count_next;

  assign push = l2_rvalid & l2_rready;
  assign count_next = count + 2'(push) - 2'(pop);

  for (genvar e = 0; e < 2; e++) begin : g_entry
    always_ff @(posedge gated_clock) begin
      if (push && write_pointer == 1'(e)) begin
        entry_id[e] <= l2_rid;
        entry_resp[e] <= l2_rresp;
        entry_last[e] <= l2_rlast;
        entry_expected[e] <= push_expected;
        entry_data[e] <= l2_rdata;
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      count <= count_next;
    end
  end

  // ready only while the buffer is sure to hold one more beat and the unit clock runs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_rready <= 1'b0;
    end else begin
      l2_rready <= open_next & (count_next <= 2'd1);
    end
  end

  // oldest beat
  logic [1:0]   beat_id;
  logic         beat_present;
  logic         beat_expected;
  logic [3:0]   beat;
  logic         conflict;
  logic         write_beat;
  logic         drop;
  logic         beat_error;
  logic         finish;

  assign beat_id = entry_id[read_pointer];
  assign beat_present = count != 2'd0;
  assign beat_expected = entry_expected[read_pointer];
  assign beat = id_beat[beat_id];
  assign conflict = read_bank[beat[1:0]];
  assign write_beat = beat_present & beat_expected & ~conflict;
  assign drop = beat_present & ~beat_expected;
  assign pop = write_beat | drop;

  // a fill ends at RLAST or at its last beat, whichever comes first
  assign beat_error = (entry_resp[read_pointer] != 2'b00)
                    | (entry_last[read_pointer] != (beat == last_beat));
  assign finish = entry_last[read_pointer] | (beat == last_beat);

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign fill_write[b] = write_beat & (beat[1:0] == 2'(b));
  end

  assign fill_row = {id_slot[beat_id], beat[3:2]};
  assign fill_data = entry_data[read_pointer];

  // descriptor, with N clamped to 1 .. length - 1
  logic [3:0] raw_varyings;
  logic       varyings_low;
  logic       varyings_high;
  logic       first_beat;

  assign raw_varyings = fill_data[99:96];
  assign varyings_low = raw_varyings == 4'd0;
  assign varyings_high = raw_varyings > last_beat;
  assign first_beat = beat == 4'd0;

  assign error_event = drop | (write_beat & beat_error)
                     | (write_beat & first_beat & (varyings_low | varyings_high));

  // slot updates, registered so that the slot decode starts from a flop
  logic [5:0] update_slot;

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      capture <= 1'b0;
      complete <= 1'b0;
    end else begin
      capture <= write_beat & first_beat;
      complete <= write_beat & finish;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (write_beat) begin
      update_slot <= id_slot[beat_id];
      capture_fp16 <= fill_data[100];
      capture_varyings <= varyings_low ? 4'd1 : (varyings_high ? last_beat : raw_varyings);
      complete_error <= id_failed[beat_id] | beat_error;
    end
  end

  assign capture_slot = update_slot;
  assign complete_slot = update_slot;

  // ID table
  always_ff @(posedge gated_clock) begin
    if (reset) begin
      id_busy <= 4'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (ar_load && free_id == 2'(i)) begin
          id_busy[i] <= 1'b1;
        end else if (write_beat && finish && beat_id == 2'(i)) begin
          id_busy[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    for (int i = 0; i < 4; i++) begin
      if (ar_load && free_id == 2'(i)) begin
        id_slot[i] <= address_slot;
        id_beat[i] <= 4'd0;
        id_failed[i] <= 1'b0;
      end else if (write_beat && beat_id == 2'(i)) begin
        id_beat[i] <= beat + 4'd1;
        id_failed[i] <= id_failed[i] | beat_error;
      end
    end
  end

  assign busy = address_valid | l2_arvalid | (|id_busy) | beat_present | capture | complete;

  assert property (@(posedge clk) disable iff (reset) !push || count != 2'd2);

endmodule
