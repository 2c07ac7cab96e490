// Self-test of the reference model on a noiseless stream
module ldet_model_tb;
  import ldet_model_pkg::*;
  import ldet_tb_pkg::*;

  initial begin
    ldet_model model;
    ldet_random random;
    ldet_channel channel;
    bit written[$];
    logic [31:0] data;
    bit bit_value;
    beat_result_t result;
    int failures;
    int checked;
    int llr;
    int smallest;

    failures = 0;
    checked = 0;
    smallest = 127;
    model = new(4);
    random = new(7);
    channel = new(random, 10, 16, 6, -4, 0);
    model.add_switch(0, channel.levels());

    // Levels of the example target
    if (channel.levels()[15] != 8'd28 || channel.levels()[0] != 8'hE4) begin
      $error("target levels: r[15] %0d r[0] %0d", $signed(channel.levels()[15]), $signed(channel.levels()[0]));
      failures++;
    end

    // Table entries against the printed table
    if (tanh_entry(0) != 0 || tanh_entry(7) != 13 || tanh_entry(38) != 30 || tanh_entry(39) != 31 || tanh_entry(63) != 31) begin
      $error("tanh entries differ from the specified table");
      failures++;
    end

    for (int beat = 0; beat < 8 * 64; beat++) begin
      for (int l = 0; l < 4; l++) begin
        bit_value = random.next()[7];
        written.push_back(bit_value);
        data[8 * l +: 8] = channel.sample(bit_value);
      end
      model.push_beat(1'b1, data);
    end

    // Every sign follows its written bit
    for (int beat = 0; beat < 8 * 63; beat++) begin
      result = model.beat(beat);
      for (int l = 0; l < 4; l++) begin
        llr = signed8(result.llr[8 * l +: 8]);
        checked++;
        if ((llr > 0) != written[4 * beat + l] || llr == 0) begin
          failures++;
          if (failures < 10) $error("beat %0d lane %0d: bit %0d llr %0d", beat, l, written[4 * beat + l], llr);
        end
        if ((llr < 0 ? -llr : llr) < smallest) smallest = llr < 0 ? -llr : llr;
      end
    end
    $display("model self-test: %0d samples, %0d sign errors, smallest magnitude %0d", checked, failures, smallest);

    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end
endmodule
