// Ray packet intake with direction reciprocals and the ray-state record.
module rbt_feeder (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ray_valid,
  output logic         ray_ready,
  input  logic [263:0] ray_data,

  input  logic [127:0] slot_busy,

  output logic         accept_valid,
  output logic [6:0]   accept_slot,

  output logic         record_valid,
  output logic [6:0]   record_slot,
  output logic [255:0] record_word,
  input  logic         record_ready
);

  localparam int ENTRIES = 4;  // records in flight, a power of two
  localparam int POINTER_BITS = $clog2(ENTRIES);

  localparam logic [1:0] AXIS_IDLE = 2'd0;
  localparam logic [1:0] AXIS_Y = 2'd1;
  localparam logic [1:0] AXIS_Z = 2'd2;

  // PACKET FIELDS
  logic [95:0] ray_origin;
  logic [31:0] ray_dir_x;
  logic [31:0] ray_dir_y;
  logic [31:0] ray_dir_z;
  logic [30:0] ray_tmin;
  logic [30:0] ray_tmax;
  logic [6:0]  ray_slot;
  logic        ray_config;

  assign ray_origin = ray_data[95:0];
  assign ray_dir_x = ray_data[127:96];
  assign ray_dir_y = ray_data[159:128];
  assign ray_dir_z = ray_data[191:160];
  assign ray_tmin = ray_data[223] ? 31'd0 : ray_data[222:192];
  assign ray_tmax = ray_data[255] ? 31'd0 : ray_data[254:224];
  assign ray_slot = ray_data[262:256];
  assign ray_config = ray_data[263];

  // HANDSHAKE
  // A ray stays at the head of the stream until its third axis cycle. A
  // configuration waits until no ray is in flight here, so every record can
  // take the configuration registers.
  logic [1:0]              axis_state;
  logic                    head_checked;
  logic                    head_free;
  logic [POINTER_BITS:0]   reserved;
  logic                    start;
  logic                    config_take;
  logic                    record_take;

  assign start = ray_valid & ~ray_config & head_checked & head_free &
                 (axis_state == AXIS_IDLE) & (reserved != ENTRIES[POINTER_BITS:0]);
  assign config_take = ray_valid & ray_config & (axis_state == AXIS_IDLE) & (reserved == '0);
  assign ray_ready = (axis_state == AXIS_Z) | config_take;
  assign record_take = record_valid & record_ready;

  assign accept_valid = (axis_state == AXIS_Z);
  assign accept_slot = ray_slot;

  // HEAD SLOT CHECK
  // The head packet's slot is looked up a cycle ahead to keep the 128-way
  // select out of the skid buffer's load enables. Only an accept from here
  // marks a slot busy, so a stale lookup can only be stale towards busy.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_checked <= 1'b0;
    end else begin
      head_checked <= ray_valid & ~ray_ready;
    end
  end

  always_ff @(posedge clk) begin
    head_free <= ~slot_busy[ray_slot];
  end

  // AXIS SEQUENCE AND ENTRY COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axis_state <= AXIS_IDLE;
      reserved <= '0;
    end else begin
      case (axis_state)
        AXIS_IDLE: axis_state <= start ? AXIS_Y : AXIS_IDLE;
        AXIS_Y:    axis_state <= AXIS_Z;
        default:   axis_state <= AXIS_IDLE;
      endcase
      reserved <= reserved + {{POINTER_BITS{1'b0}}, start} - {{POINTER_BITS{1'b0}}, record_take};
    end
  end

  // CONFIGURATION
  logic [31:0] root_address;
  logic [2:0]  widening;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_address <= '0;
      widening <= '0;
    end else if (config_take) begin
      root_address <= ray_data[31:0];
      widening <= ray_data[34:32];
    end
  end

  // RECIPROCALS
  logic        recip_in_valid;
  logic [31:0] recip_in_dir;
  logic        recip_out_valid;
  logic [20:0] recip_out;

  assign recip_in_valid = start | (axis_state != AXIS_IDLE);

  always_comb begin
    case (axis_state)
      AXIS_Y:  recip_in_dir = ray_dir_y;
      AXIS_Z:  recip_in_dir = ray_dir_z;
      default: recip_in_dir = ray_dir_x;
    endcase
  end

  rbt_recip u_recip (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (recip_in_valid),
    .in_dir    (recip_in_dir),
    .out_valid (recip_out_valid),
    .out_recip (recip_out)
  );

  // RECORD ENTRIES
  logic [95:0]       entry_origin [ENTRIES];
  logic [30:0]       entry_tmin   [ENTRIES];
  logic [30:0]       entry_tmax   [ENTRIES];
  logic [6:0]        entry_slot   [ENTRIES];
  logic [2:0][20:0]  entry_recip  [ENTRIES];
  logic [ENTRIES-1:0] entry_done;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] result_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [1:0]              result_axis;

  always_ff @(posedge clk) begin
    if (axis_state == AXIS_Z) begin
      entry_origin[write_pointer] <= ray_origin;
      entry_tmin[write_pointer] <= ray_tmin;
      entry_tmax[write_pointer] <= ray_tmax;
      entry_slot[write_pointer] <= ray_slot;
    end
    if (recip_out_valid) begin
      entry_recip[result_pointer][result_axis] <= recip_out;
    end
  end

  // Reciprocals leave the unit in ray order, x first, so a pointer and an
  // axis count place them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      result_pointer <= '0;
      read_pointer <= '0;
      result_axis <= '0;
      entry_done <= '0;
    end else begin
      if (axis_state == AXIS_Z) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (recip_out_valid) begin
        result_axis <= (result_axis == 2'd2) ? 2'd0 : result_axis + 2'd1;
        if (result_axis == 2'd2) begin
          result_pointer <= result_pointer + 1'b1;
          entry_done[result_pointer] <= 1'b1;
        end
      end
      if (record_take) begin
        read_pointer <= read_pointer + 1'b1;
        entry_done[read_pointer] <= 1'b0;
      end
    end
  end

  // RECORD OUTPUT
  assign record_valid = entry_done[read_pointer];
  assign record_slot = entry_slot[read_pointer];
  assign record_word = {
    root_address,
    widening,
    entry_tmax[read_pointer],
    entry_tmin[read_pointer],
    entry_recip[read_pointer],
    entry_origin[read_pointer]
  };

endmodule
