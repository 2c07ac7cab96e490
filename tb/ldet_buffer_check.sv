// Read order of the backward units' buffers in one engine
//
// A read for a used result loads a unit's sample register from a buffer entry (the transport
// bypass of sample 31 aside), and the metric unit takes it at the next edge with its enable high
// and the entry's beat valid bit set. An erased sample scores zero whatever its value. Entries 6
// and 7 are never read so between a high-half SRAM load and the next low-half load, because with
// a lead of at most 10 the high word arrives no earlier than the read of entry 6. With a lead of 5
// or more, entries 0 to 5 are read after the next word's early load, and those reads are counted.
module ldet_buffer_check
  import ldet_tb_pkg::*;
#(
  parameter int ENGINE = 0,
  parameter bit BYPASS = 1'b0
) (
  input logic            clk,
  input logic            reset,
  input logic [1:0]      word_to_unit,
  input logic [1:0]      word_index,
  input logic [1:0][5:0] index,
  input logic [1:0]      enable,
  input logic [1:0]      sample_valid
);

  initial buffer_check_count++;

  for (genvar u = 0; u < 2; u++) begin : g_unit
    logic       high_loaded;
    logic       read_low;
    logic       read_after_high;
    logic [2:0] read_entry;
    logic       used;

    // Halves as the SRAM loads them, and the entry that the sample register takes
    always_ff @(posedge clk) begin
      if (word_to_unit[u]) begin
        high_loaded <= word_index[0];
      end
      read_low <= !(BYPASS && index[u] == 6'd0) && index[u][3];
      read_after_high <= high_loaded;
      read_entry <= ~index[u][2:0];
    end

    assign used = read_low && enable[u] && sample_valid[u];

    always @(posedge clk) begin
      if (reset === 1'b0 && used === 1'b1) begin
        if (read_entry >= 3'd6) buffer_reads_checked++;
        else if (read_after_high) buffer_reads_late++;
      end
    end

    entry_read_before_high_load: assert property (
      @(posedge clk) disable iff (reset !== 1'b0)
      !(used && read_entry >= 3'd6 && read_after_high)
    ) else check_error($sformatf("read buffer: engine %0d unit %0d read entry %0d for a used result after a high-half load",
                                 ENGINE, u, $sampled(read_entry)));
  end

endmodule

bind ldet_engine ldet_buffer_check #(
  .ENGINE (ENGINE),
  .BYPASS (BYPASS)
) u_buffer_check (
  .clk          (clk),
  .reset        (reset_local),
  .word_to_unit (word_to_unit),
  .word_index   (word_index),
  .index        ({g_unit[1].index, g_unit[0].index}),
  .enable       (unit_enable),
  .sample_valid ({g_unit[1].sample_valid, g_unit[0].sample_valid})
);
