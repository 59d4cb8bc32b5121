// Tag allocator properties

module tag_allocator_props
  import kerf_epc_pkg::*;
#(
  parameter int TAGS = 1024,
  parameter bit INVARIANTS = 1'b1
) (
  input logic             clk,
  input logic             rst_n,
  input logic [1:0]       alloc_valid,
  input logic [1:0][3:0]  alloc_class,
  input logic [1:0][11:0] alloc_port,
  input logic [1:0][11:0] alloc_tag,
  input logic             lookup_request_valid,
  input logic [9:0]       lookup_request_tag
);

  localparam int BANKS = 4;
  localparam logic [1023:0] TAG_EXISTS = {1024{1'b1}} >> (1024 - TAGS);

  logic [1:0] alloc_grant;
  logic [1:0][9:0] alloc_host_tag;
  logic lookup_hit;
  logic lookup_frees;
  logic [1:0] table_write_valid;
  logic [1:0][9:0] table_write_tag;
  logic [1:0][27:0] table_write_data;
  logic [10:0] tags_busy;
  logic [3:0] lookup_bank_next;
  logic [3:0] lookup_bank;
  logic [15:0] lookup_middle;
  logic [15:0] lookup_top;
  logic lookup_valid;
  logic [9:0] lookup_tag;

  // register the lookup request as the lookup port does
  // The allocator sees the request's bank in cycle 0 and the decoded tag in cycle 1, and the
  // lookup port clears the request in reset.
  assign lookup_bank_next = rst_n && lookup_request_valid ? 4'd1 << lookup_request_tag[1:0] : 4'd0;

  always_ff @(posedge clk) begin
    lookup_valid <= rst_n && lookup_request_valid;
    lookup_tag <= lookup_request_tag;
  end

  assign lookup_bank = lookup_valid ? 4'd1 << lookup_tag[1:0] : 4'd0;
  assign lookup_middle = 16'd1 << lookup_tag[5:2];
  assign lookup_top = 16'd1 << lookup_tag[9:6];

  tag_allocator #(
    .TAGS(TAGS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .alloc_valid(alloc_valid),
    .alloc_class(alloc_class),
    .alloc_port(alloc_port),
    .alloc_tag(alloc_tag),
    .alloc_grant(alloc_grant),
    .alloc_host_tag(alloc_host_tag),
    .lookup_bank_next(lookup_bank_next),
    .lookup_bank(lookup_bank),
    .lookup_middle(lookup_middle),
    .lookup_top(lookup_top),
    .lookup_hit(lookup_hit),
    .lookup_frees(lookup_frees),
    .table_write_valid(table_write_valid),
    .table_write_tag(table_write_tag),
    .table_write_data(table_write_data),
    .tags_busy(tags_busy)
  );

  // start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // lane 1 is used only together with lane 0
  always_comb begin
    assume (!alloc_valid[1] || alloc_valid[0]);
  end

  // Decode a tag by comparison instead of indexing a vector, which keeps wide shifters out of
  // the reference.
  function automatic logic selected(input logic [1023:0] vector, input logic [9:0] index);
    selected = 1'b0;
    for (int tag = 0; tag < 1024; tag++) begin
      selected |= vector[tag] && index == 10'(tag);
    end
  endfunction

  // reference state of every tag
  logic [1023:0] busy;
  logic [1023:0] due;
  logic [1023:0] granted;
  logic [1023:0] granted_two;
  logic [1023:0] looked_up;

  always_comb begin
    for (int tag = 0; tag < 1024; tag++) begin
      logic lane0;
      logic lane1;

      lane0 = alloc_grant[0] && alloc_host_tag[0] == 10'(tag);
      lane1 = alloc_grant[1] && alloc_host_tag[1] == 10'(tag);
      granted[tag] = lane0 || lane1;
      granted_two[tag] = lane1 ? two_answers(alloc_class[1]) : two_answers(alloc_class[0]);
      looked_up[tag] = lookup_valid && lookup_tag == 10'(tag) && busy[tag];
    end
  end

  // A lookup of a busy tag clears its answer bit and frees it once no answer is left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      due <= '0;
    end else begin
      for (int tag = 0; tag < 1024; tag++) begin
        if (looked_up[tag]) begin
          busy[tag] <= due[tag];
          due[tag] <= 1'b0;
        end else if (granted[tag]) begin
          busy[tag] <= 1'b1;
          due[tag] <= granted_two[tag];
        end
      end
    end
  end

  // banks that may be granted by the reference state
  logic [BANKS-1:0] bank_open;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_open[bank] = 1'b0;
      for (int index = 0; index < 256; index++) begin
        bank_open[bank] |= TAG_EXISTS[index * BANKS + bank] & ~busy[index * BANKS + bank];
      end
      if (lookup_valid && lookup_tag[1:0] == 2'(bank)) begin
        bank_open[bank] = 1'b0;
      end
    end
  end

  // check grants out of reset
  // A grant in a reset cycle changes no state, since the allocator and the reference both take
  // the reset at that edge.
  always_comb begin
    if (started && rst_n) begin
      assert (!alloc_grant[1] || alloc_grant[0]);
      assert ((alloc_grant & ~alloc_valid) == '0);
      for (int lane = 0; lane < 2; lane++) begin
        if (alloc_grant[lane]) begin
          assert (alloc_host_tag[lane] < 10'(TAGS));
          assert (!selected(busy, alloc_host_tag[lane]));
          assert (!lookup_valid || alloc_host_tag[lane][1:0] != lookup_tag[1:0]);
        end
      end
      if (alloc_grant[1]) begin
        assert (alloc_host_tag[0][1:0] != alloc_host_tag[1][1:0]);
      end
    end
  end

  // check that a request waits only while fewer banks are open
  always_comb begin
    if (started && rst_n) begin
      if (alloc_valid[0] && bank_open != '0) begin
        assert (alloc_grant[0]);
      end
      if (alloc_valid[1] && $countones(bank_open) >= 2) begin
        assert (alloc_grant[1]);
      end
    end
  end

  // check lookups
  always_comb begin
    if (started) begin
      assert (lookup_hit == (lookup_valid && lookup_tag < 10'(TAGS) && selected(busy, lookup_tag)));
      assert (lookup_frees == (lookup_hit && !selected(due, lookup_tag)));
    end
  end

  // free tags of every group of sixteen entries
  localparam int GROUPS = 16;
  localparam int GROUP_ENTRIES = 16;

  function automatic logic [4:0] group_popcount(input logic [1023:0] free, input int bank, input int group);
    group_popcount = '0;
    for (int entry = 0; entry < GROUP_ENTRIES; entry++) begin
      group_popcount += 5'(free[(group * GROUP_ENTRIES + entry) * BANKS + bank]);
    end
  endfunction

  function automatic logic in_group(input logic [9:0] tag, input int bank, input int group);
    in_group = tag[1:0] == 2'(bank) && tag[9:6] == 4'(group);
  endfunction

  logic [BANKS-1:0][GROUPS-1:0][4:0] group_free;
  logic reference_frees;

  assign reference_frees = |(looked_up & ~due);

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int group = 0; group < GROUPS; group++) begin
        if (!rst_n) begin
          group_free[bank][group] <= group_popcount(TAG_EXISTS, bank, group);
        end else begin
          group_free[bank][group] <= group_free[bank][group]
                                   - 5'(alloc_grant[0] && in_group(alloc_host_tag[0], bank, group))
                                   - 5'(alloc_grant[1] && in_group(alloc_host_tag[1], bank, group))
                                   + 5'(reference_frees && in_group(lookup_tag, bank, group));
        end
      end
    end
  end

  function automatic logic [8:0] bank_sum(input logic [GROUPS-1:0][4:0] counts);
    bank_sum = '0;
    for (int group = 0; group < GROUPS; group++) begin
      bank_sum += 9'(counts[group]);
    end
  endfunction

  // The invariants below tie the allocator's state to the reference, so that induction can start
  // from any state that meets them. Each bank count is split into group counts to keep every
  // population count at sixteen bits. A seeded-fault run turns them off, because the bank
  // invariant would otherwise fail first and hide which functional check caught the fault.
  always_comb begin
    if (started && INVARIANTS) begin
      assert ((busy & ~TAG_EXISTS) == '0);
      assert ((due & ~busy) == '0);
      assert (dut.tag_free == (~busy & TAG_EXISTS));
      assert (dut.answer_due == due);
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int group = 0; group < GROUPS; group++) begin
          assert (group_free[bank][group] == group_popcount(dut.tag_free, bank, group));
        end
        assert (dut.bank_free_count[bank] == bank_sum(group_free[bank]));
        assert (dut.bank_has_free[bank] == (dut.bank_free_count[bank] != '0));
      end
      assert (dut.bank_eligible == (dut.bank_has_free & ~lookup_bank));
      assert (dut.any_eligible == (dut.bank_eligible != '0));
      assert (dut.two_eligible == ($countones(dut.bank_eligible) >= 2));
    end
  end

endmodule
