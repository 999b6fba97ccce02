// Tag stream input, tag buffer loading, configuration and status
//
// Every beat is registered at the port and decoded in the next cycle. Data beats of the open tile
// are written into its tag buffer at the beat number, and loaded buffers are offered to the walker
// in tile order, so a tile's buffer index is also its parity. Configuration packets wait in the
// input register until no tile is in flight and the cache is idle, and then take effect together
// with a one-cycle clear.
module vit_tag_in
  import vit_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            reset,
  input  logic            scan_en,

  input  logic            tag_valid,
  output logic            tag_ready,
  input  logic [63:0]     tag_data,
  input  logic            tag_ctrl,

  output logic [1:0]      buffer_enable,
  output logic            buffer_write,
  output logic [7:0]      buffer_address,
  output logic [63:0]     buffer_data,

  output logic            tile_valid,
  output logic            tile_buffer,
  output logic            tile_parity,
  input  logic            tile_take,
  input  logic            tile_walked,
  input  logic            tile_walked_buffer,
  output logic [1:0][6:0] tile_x,
  output logic [1:0][6:0] tile_y,

  output logic [39:0]     base,
  output logic [4:0]      length,
  output logic            clear,

  input  logic            cache_idle,
  input  logic            cache_error,
  input  logic            walker_idle,
  input  logic            writer_idle,
  input  logic            read_port_idle,
  input  logic            end_written,

  output logic            status_idle,
  output logic            status_error
);

  typedef enum logic [1:0] {
    FREE,
    LOADING,
    LOADED,
    WALKING
  } buffer_state_t;

  logic                  accept;
  logic                  data_accept;
  logic                  last_beat;
  logic                  loading;
  logic                  load_buffer;
  logic                  walk_buffer;
  logic [7:0]            beat_count;
  logic                  control_valid;
  logic                  stray_beat;
  logic                  config_pending;
  logic [1:0]            in_flight;
  logic [63:0]           held_data;
  logic [31:0]           base_high;
  buffer_state_t [1:0]   buffer_state;
  buffer_state_t [1:0]   buffer_state_next;

  logic [3:0]            opcode;
  logic                  length_legal;
  logic                  tile_open;
  logic                  config_accept;
  logic                  control_error;
  logic                  apply;
  logic                  config_pending_next;
  logic                  handover;
  logic                  walk_buffer_next;
  logic                  load_free;
  logic                  room_for_tile;
  logic                  ready_next;

  // A transfer on the first edge with rst_n low is undone by reset one edge later.
  assign accept = tag_valid & tag_ready;
  assign last_beat = loading & (beat_count == 8'd255);
  assign data_accept = accept & ~tag_ctrl & loading;

  // the input register holds a control packet for as long as tag_ready stays low
  logic input_clock;

  vit_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (tag_ready | reset),
    .test_enable (scan_en),
    .gated_clock (input_clock)
  );

  always_ff @(posedge input_clock) begin
    held_data <= tag_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      control_valid <= 1'b0;
      stray_beat <= 1'b0;
      buffer_enable <= 2'b00;
      beat_count <= 8'd0;
      loading <= 1'b0;
      load_buffer <= 1'b0;
    end else begin
      control_valid <= accept & tag_ctrl;
      stray_beat <= accept & ~tag_ctrl & ~loading;
      buffer_enable[0] <= data_accept & ~load_buffer;
      buffer_enable[1] <= data_accept & load_buffer;

      if (data_accept) begin
        beat_count <= beat_count + 8'd1;
      end

      if (tile_open) begin
        loading <= 1'b1;
      end else if (data_accept & last_beat) begin
        loading <= 1'b0;
        load_buffer <= ~load_buffer;
      end
    end
  end

  // tag buffer write
  assign buffer_write = 1'b1;
  assign buffer_data = held_data;

  always_ff @(posedge clk) begin
    buffer_address <= beat_count;
  end

  // control packet decode
  assign opcode = held_data[63:60];
  assign length_legal = (held_data[4:0] >= 5'd2) & (held_data[4:0] <= 5'd16);
  assign tile_open = control_valid & ~loading & (opcode == OP_TILE);

  always_comb begin
    config_accept = 1'b0;
    if (control_valid & ~loading) begin
      case (opcode)
        OP_BASE: config_accept = 1'b1;
        OP_LENGTH: config_accept = length_legal;
        OP_INVALIDATE: config_accept = 1'b1;
        default: config_accept = 1'b0;
      endcase
    end
  end

  assign control_error = control_valid & ~tile_open & ~config_accept;

  // configuration takes effect once every earlier tile is finished
  assign apply = config_pending & (in_flight == 2'd0) & cache_idle;
  assign config_pending_next = (config_pending & ~apply) | config_accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      config_pending <= 1'b0;
      clear <= 1'b0;
    end else begin
      config_pending <= config_pending_next;
      clear <= apply;
    end
  end

  // configuration registers and tile coordinates
  logic config_clock;

  vit_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (control_valid | config_pending | reset),
    .test_enable (scan_en),
    .gated_clock (config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (reset) begin
      base_high <= 32'd0;
      length <= 5'd16;
    end else if (apply) begin
      if (opcode == OP_BASE) begin
        base_high <= held_data[39:8];
      end
      if (opcode == OP_LENGTH) begin
        length <= held_data[4:0];
      end
    end
  end

  assign base = {base_high, 8'h00};

  always_ff @(posedge config_clock) begin
    if (tile_open) begin
      tile_x[load_buffer] <= held_data[6:0];
      tile_y[load_buffer] <= held_data[14:8];
    end
  end

  // buffer states, hand-over in tile order
  assign handover = tile_valid & tile_take;
  assign walk_buffer_next = walk_buffer ^ handover;

  always_comb begin
    buffer_state_next = buffer_state;
    if (tile_open) begin
      buffer_state_next[load_buffer] = LOADING;
    end
    for (int index = 0; index < 2; index++) begin
      if (buffer_enable[index] & (buffer_address == 8'd255)) begin
        buffer_state_next[index] = LOADED;
      end
    end
    if (handover) begin
      buffer_state_next[walk_buffer] = WALKING;
    end
    if (tile_walked) begin
      buffer_state_next[tile_walked_buffer] = FREE;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_state <= {FREE, FREE};
      walk_buffer <= 1'b0;
      tile_valid <= 1'b0;
    end else begin
      buffer_state <= buffer_state_next;
      walk_buffer <= walk_buffer_next;
      tile_valid <= (buffer_state_next[walk_buffer_next] == LOADED);
    end
  end

  assign tile_buffer = walk_buffer;
  assign tile_parity = walk_buffer;

  // tiles in flight, from the TILE packet to the written tile-end record
  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= 2'd0;
    end else if (tile_open & ~end_written) begin
      in_flight <= in_flight + 2'd1;
    end else if (end_written & ~tile_open) begin
      in_flight <= in_flight - 2'd1;
    end
  end

  // Outside a tile the next packet may be a TILE, so tag_ready stays low while two tiles are in
  // flight whatever the packet turns out to be.
  assign load_free = (buffer_state[load_buffer] == FREE) | (tile_walked & (tile_walked_buffer == load_buffer));
  assign room_for_tile = ((in_flight != 2'd2) | end_written) & load_free;
  assign ready_next = ~config_pending_next & (loading | tile_open | room_for_tile);

  // one cycle without a transfer after each control packet and after a tile's last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_ready <= 1'b0;
    end else begin
      tag_ready <= ready_next & ~(accept & (tag_ctrl | last_beat));
    end
  end

  // status
  logic clearing;
  logic quiet;

  // The cache's idle falls two cycles after the clear, so the clear counts as work for one more
  // cycle. Without it status_idle would rise between the packet and the cache taking the clear.
  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b0;
    end else begin
      clearing <= clear;
    end
  end

  assign quiet = (in_flight == 2'd0) & ~control_valid & ~config_pending & ~clear & ~clearing;

  always_ff @(posedge clk) begin
    if (reset) begin
      status_error <= 1'b0;
      status_idle <= 1'b0;
    end else begin
      status_error <= status_error | stray_beat | control_error | cache_error;
      status_idle <= quiet & cache_idle & walker_idle & writer_idle & read_port_idle;
    end
  end

endmodule
