// Sample store of one engine pair. Every window goes into the SRAM as four words in a ring of
// 16 windows, one word every two cycles, with its beat valid bits in registers beside it. The
// read port serves the forward recursion and both backward units of each engine, one word per
// stream every eight cycles at a phase of its own.
module ldet_sample_buffer
  import ldet_pkg::*;
#(
  parameter int ENGINES = 4,
  parameter int PAIR = 0
) (
  input  logic            clk,
  input  logic            reset,

  // Input register
  input  logic [31:0]     beat_data,
  input  logic            beat_valid,
  input  logic            beat_accepted,
  input  logic [2:0]      beat_index,

  // Words to the engines of the pair
  output logic [63:0]     word_data,
  output logic [1:0]      word_valid,
  output logic [1:0]      word_index,
  output logic [1:0]      word_to_forward,
  output logic [1:0][1:0] word_to_unit
);

  localparam int FIRST = 2 * PAIR;
  localparam int MEMBERS = (FIRST + 1 < ENGINES) ? 2 : 1;
  localparam int FORWARD_LOAD = forward_first_load(ENGINES);
  localparam int UNIT_LOAD = unit_first_load(ENGINES);

  logic reset_local;

  // Write side
  logic [31:0]     low_data;
  logic            low_valid;
  logic [3:0]      write_window;
  logic            write_enable;
  logic [5:0]      write_address;
  logic [63:0]     write_data;
  logic [63:0][1:0] valid_ring;

  // Read side
  logic [1:0][2:0]      request;
  logic [1:0][2:0][5:0] request_address;
  logic [1:0][2:0][1:0] request_word;
  logic [5:0]           address_next;
  logic [1:0]           word_next;
  logic                 read_enable;
  logic [5:0]           read_address;
  logic [63:0]          read_data;
  logic [1:0][2:0]      issued_target;
  logic [1:0]           issued_word;
  logic [1:0][2:0]      read_target;
  logic [1:0]           read_word;
  logic [1:0]           read_valid;

  always_ff @(posedge clk) begin
    reset_local <= reset;
  end

  // Write staging: the even beat waits for the odd one
  always_ff @(posedge clk) begin
    if (beat_accepted && !beat_index[0]) begin
      low_data <= beat_data;
      low_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_local) begin
      write_enable <= 1'b0;
      write_window <= 4'd0;
    end else begin
      write_enable <= beat_accepted && beat_index[0];
      if (beat_accepted && beat_index == 3'd7) begin
        write_window <= write_window + 4'd1;
      end
    end
  end

  // Address and data load only with the write, so that synthesis gates them. The SRAM reads
  // them only under write_enable.
  always_ff @(posedge clk) begin
    if (beat_accepted && beat_index[0]) begin
      write_address <= {write_window, beat_index[2:1]};
      write_data <= {beat_data, low_data};
      valid_ring[{write_window, beat_index[2:1]}] <= {beat_valid, low_valid};
    end
  end

  // Read streams
  // Each stream counts its own word period. The forward stream reads words 0 to 3 of its
  // window. A backward unit reads words 2 to 0 of the next window for its warm-up (word 3
  // comes from the transport register), then words 3 to 0 of its own window.
  for (genvar m = 0; m < 2; m++) begin : g_member
    for (genvar s = 0; s < 3; s++) begin : g_stream
      if (m < MEMBERS) begin : g_used
        localparam int ENGINE = FIRST + m;
        localparam int PERIOD = (s == 0) ? 32 : 64;
        localparam int FIRST_LOAD = (s == 0) ? FORWARD_LOAD : UNIT_LOAD + 32 * (s - 1);
        localparam int FIRST_READ = window_start(ENGINES, ENGINE) + FIRST_LOAD - read_lead(ENGINES, ENGINE, s);
        localparam int FIRST_WINDOW = (s == 0) ? ENGINE : ENGINE + (s - 1) * ENGINES;
        localparam int WINDOW_STEP = (s == 0) ? ENGINES : 2 * ENGINES;
        localparam logic [5:0] COUNT_RESET = 6'((-FIRST_READ - 1) & (PERIOD - 1));
        localparam logic [3:0] RING_RESET = 4'((FIRST_WINDOW - WINDOW_STEP * (FIRST_READ / PERIOD + 1)) & 15);
        localparam logic [5:0] COUNT_LAST = 6'(PERIOD - 1);

        logic [5:0] count;
        logic [3:0] ring;
        logic [3:0] window;
        logic [1:0] word;

        always_ff @(posedge clk) begin
          if (reset_local) begin
            count <= COUNT_RESET;
            ring <= RING_RESET;
          end else if (count == COUNT_LAST) begin
            count <= 6'd0;
            ring <= ring + 4'(WINDOW_STEP);
          end else begin
            count <= count + 6'd1;
          end
        end

        if (s == 0) begin : g_forward
          assign window = ring;
          assign word = count[4:3];
          assign request[m][s] = (count[2:0] == 3'd0);
        end else begin : g_backward
          assign window = count[5] ? ring : ring + 4'd1;
          assign word = ~count[4:3];
          assign request[m][s] = (count[2:0] == 3'd0) && (count[5:3] != 3'd0);
        end

        assign request_address[m][s] = {window, word};
        assign request_word[m][s] = word;
      end else begin : g_absent
        assign request[m][s] = 1'b0;
        assign request_address[m][s] = 6'd0;
        assign request_word[m][s] = 2'd0;
      end
    end
  end

  // One read per cycle, by construction of the leads
  always_comb begin
    address_next = 6'd0;
    word_next = 2'd0;
    for (int m = 0; m < 2; m++) begin
      for (int s = 0; s < 3; s++) begin
        address_next = address_next | (request[m][s] ? request_address[m][s] : 6'd0);
        word_next = word_next | (request[m][s] ? request_word[m][s] : 2'd0);
      end
    end
  end

  // Read pipeline: address, SRAM, data register
  always_ff @(posedge clk) begin
    if (reset_local) begin
      read_enable <= 1'b0;
      issued_target <= '0;
      read_target <= '0;
    end else begin
      read_enable <= |request;
      issued_target <= request;
      read_target <= issued_target;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= address_next;
    issued_word <= word_next;
    read_word <= issued_word;
    read_valid <= valid_ring[read_address];
  end

  ldet_ram_64x64 u_ram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  always_ff @(posedge clk) begin
    word_data <= read_data;
    word_valid <= read_valid;
    word_index <= read_word;
  end

  always_ff @(posedge clk) begin
    if (reset_local) begin
      word_to_forward <= '0;
      word_to_unit <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        word_to_forward[m] <= read_target[m][0];
        word_to_unit[m] <= read_target[m][2:1];
      end
    end
  end

  // Assertions
  // They hold from the first reset on.
  logic armed;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      armed <= 1'b1;
    end
  end

  // The SRAM never reads and writes one word at the same edge.
  no_read_during_write: assert property (
    @(posedge clk) disable iff (reset_local !== 1'b0 || armed !== 1'b1)
    !(read_enable && write_enable && read_address == write_address)
  );

  // R4: the streams of one SRAM never ask in the same cycle.
  one_read_per_cycle: assert property (
    @(posedge clk) disable iff (reset_local !== 1'b0 || armed !== 1'b1)
    $onehot0(request)
  );

endmodule
