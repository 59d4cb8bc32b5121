--- a/design.json
+++ b/design.json
@@ -62,6 +62,7 @@
       "+test=counters",
       "+test=config",
       "+test=errors",
+      "+test=counter_clear",
       "+test=random +seed=1"
     ]
   },
--- a/tb/kerf_epc_model.sv
+++ b/tb/kerf_epc_model.sv
@@ -34,6 +34,8 @@
   localparam bit [11:0] REG_CNT_DISCARD = 12'h030;
 
   localparam int COUNTER_MAX = 65535;
+  localparam int COUNTERS = 5;
+  localparam int HISTORY = 16;
 
   typedef bit [1023:0] half_t;
   typedef bit [127:0] slot_t;
@@ -449,6 +451,12 @@
     int cnt_format_error;
     int cnt_discard;
 
+    // counter clear
+    int counter_delay[COUNTERS];
+    int counter_history[HISTORY][COUNTERS];
+    int value_before_clear[COUNTERS];
+    int clear_edge[COUNTERS];
+
     // ingress framing
     bit       first_seen;
     bit       second_due;
@@ -520,6 +528,11 @@
       ctrl_enable = 0;
       req_limit = 0;
       snp_limit = 0;
+      // Set the cycles from a port transfer to the counter edge that takes its event, for an event
+      // in slot 1 of a half flit. These are the stages of Specification, Pipeline and latency, and
+      // Rates: a discard in the ingress register, an orphan slot or a reserved kind in extraction, a
+      // request without credit in tag allocation, and a lookup error with its response.
+      counter_delay = '{3, 2, 4, 2, 1};
       clear_core();
       pending.delete();
     endfunction
@@ -544,6 +557,11 @@
       cnt_lookup_error = 0;
       cnt_format_error = 0;
       cnt_discard = 0;
+      for (int c = 0; c < COUNTERS; c++) begin
+        value_before_clear[c] = 0;
+        clear_edge[c] = -1;
+        for (int e = 0; e < HISTORY; e++) counter_history[e][c] = 0;
+      end
       first_seen = 0;
       second_due = 0;
       for (int c = 0; c < 2; c++) begin
@@ -641,17 +659,71 @@
           if (strobe[0]) snp_limit[7:0] = data[7:0];
           if (strobe[1]) snp_limit[10:8] = data[10:8];
         end
+        REG_CNT_NO_CREDIT, REG_CNT_ORPHAN_DATA, REG_CNT_LOOKUP_ERROR, REG_CNT_FORMAT_ERROR, REG_CNT_DISCARD:
+          clear_counter(counter_index(address));
         default: ;
       endcase
     endfunction
 
+    // counter number of a register offset, -1 for every other register
+    function int counter_index(bit [11:0] address);
+      if (address < REG_CNT_NO_CREDIT || address > REG_CNT_DISCARD) return -1;
+      return (address - REG_CNT_NO_CREDIT) / 4;
+    endfunction
+
+    function int counter_value(int index);
+      case (index)
+        0: return cnt_no_credit;
+        1: return cnt_orphan_data;
+        2: return cnt_lookup_error;
+        3: return cnt_format_error;
+        default: return cnt_discard;
+      endcase
+    endfunction
+
+    function void set_counter(int index, int value);
+      case (index)
+        0: cnt_no_credit = value;
+        1: cnt_orphan_data = value;
+        2: cnt_lookup_error = value;
+        3: cnt_format_error = value;
+        default: cnt_discard = value;
+      endcase
+    endfunction
+
+    // counter values once the core events of an edge are in
+    function void record_counters(int edge_index);
+      for (int c = 0; c < COUNTERS; c++) counter_history[edge_index % HISTORY][c] = counter_value(c);
+    endfunction
+
+    // write to a counter accepted at edge W, the current edge
+    // The counter restarts at edge W+1 with the events that it sees from there on. The model takes an
+    // event at the edge of its port transfer, and the counter sees it counter_delay cycles later, so
+    // the events of the last counter_delay edges survive.
+    function void clear_counter(int index);
+      int kept;
+      kept = counter_value(index) - counter_history[(edge_now - counter_delay[index]) % HISTORY][index];
+      if (kept < 0) kept = 0;
+      if (trace) $display("trace %0d: clear of counter %0d at %0d keeps %0d", edge_now, index, counter_value(index), kept);
+      value_before_clear[index] = counter_history[(edge_now - counter_delay[index]) % HISTORY][index];
+      clear_edge[index] = edge_now;
+      set_counter(index, kept);
+    endfunction
+
     function bit [31:0] saturate(int value);
       return (value > COUNTER_MAX) ? COUNTER_MAX : value;
     endfunction
 
     // expected read data and the bits that can be judged
-    function void axi_read(bit [11:0] address, output bit [31:0] value, output bit [31:0] mask);
+    // A counter read accepted at the edge of its clear or before returns the value from before the clear.
+    function void axi_read(bit [11:0] address, int accept_edge, output bit [31:0] value, output bit [31:0] mask);
+      int index;
       mask = 32'hFFFF_FFFF;
+      index = counter_index(address);
+      if (index >= 0 && accept_edge <= clear_edge[index]) begin
+        value = saturate(value_before_clear[index]);
+        return;
+      end
       case (address)
         REG_CTRL: value = {31'b0, ctrl_enable};
         REG_REQ_LIMIT: value = {21'b0, req_limit};
--- a/tb/kerf_epc_tb.sv
+++ b/tb/kerf_epc_tb.sv
@@ -187,12 +187,14 @@
   bit [11:0] wr_address;
   bit [31:0] wr_data;
   bit [3:0]  wr_strobe;
+  int        wr_accept_edge;
   bit        rd_busy;
   bit        rd_ar_done;
   bit        rd_done;
   bit        rd_check;
   bit [11:0] rd_address;
   bit [31:0] rd_value;
+  int        rd_accept_edge;
   bit        b_hold;
   bit        r_hold;
   bit [31:0] r_held_data;
@@ -201,6 +203,11 @@
   int        axi_writes;
   int        axi_reads;
 
+  // counter clear
+  string counter_names[5];
+  int    clear_lead;
+  int    planned_accept_edge;
+
   // figures
   real flit_interval;
   int  transit_worst;
@@ -274,12 +281,14 @@
     wr_address = 0;
     wr_data = 0;
     wr_strobe = 0;
+    wr_accept_edge = -1;
     rd_busy = 0;
     rd_ar_done = 0;
     rd_done = 0;
     rd_check = 0;
     rd_address = 0;
     rd_value = 0;
+    rd_accept_edge = -1;
     b_hold = 0;
     r_hold = 0;
     r_held_data = 0;
@@ -382,6 +391,9 @@
       core.judging = 1;
     end
 
+    // counters after this edge's core events
+    model.record_counters(edge_count);
+
     // AXI domain
     if (axi_edge) begin
       axi_fire = advance_domain(axi, rst_axi_n, edge_count);
@@ -537,7 +549,7 @@
         end else begin
           rd_value = seen_axi_rdata;
           if (rd_check) begin
-            model.axi_read(rd_address, want, mask);
+            model.axi_read(rd_address, rd_accept_edge, want, mask);
             if ((rd_value & mask) != (want & mask))
               fail($sformatf("register %03h read %08h, expected %08h (mask %08h)", rd_address, rd_value, want, mask));
           end
@@ -556,12 +568,16 @@
     // address and write data
     if (axi_awvalid && seen_axi_awready) wr_aw_done = 1;
     if (axi_wvalid && seen_axi_wready) wr_w_done = 1;
-    if (axi_arvalid && seen_axi_arready) rd_ar_done = 1;
+    if (axi_arvalid && seen_axi_arready) begin
+      rd_ar_done = 1;
+      rd_accept_edge = edge_count;
+    end
 
     // the register takes the write once address and data are in
     if (wr_busy && wr_aw_done && wr_w_done && !wr_applied) begin
       model.axi_write(wr_address, wr_data, wr_strobe);
       wr_applied = 1;
+      wr_accept_edge = edge_count;
     end
   endfunction
 
@@ -848,10 +864,8 @@
     step(2);
   endtask
 
-  task automatic axi_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe = 4'hF);
-    int waited;
-    waited = 0;
-    while (wr_busy) step(1);
+  // hand a write to the AXI master without waiting
+  function automatic void axi_write_start(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
     wr_address = address;
     wr_data = data;
     wr_strobe = strobe;
@@ -860,6 +874,21 @@
     wr_applied = 0;
     wr_done = 0;
     wr_busy = 1;
+  endfunction
+
+  function automatic void axi_read_start(bit [11:0] address, bit check);
+    rd_address = address;
+    rd_check = check;
+    rd_ar_done = 0;
+    rd_done = 0;
+    rd_busy = 1;
+  endfunction
+
+  task automatic axi_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe = 4'hF);
+    int waited;
+    waited = 0;
+    while (wr_busy) step(1);
+    axi_write_start(address, data, strobe);
     while (!wr_done) begin
       step(1);
       waited++;
@@ -875,11 +904,7 @@
     int waited;
     waited = 0;
     while (rd_busy) step(1);
-    rd_address = address;
-    rd_check = check;
-    rd_ar_done = 0;
-    rd_done = 0;
-    rd_busy = 1;
+    axi_read_start(address, check);
     while (!rd_done) begin
       step(1);
       waited++;
@@ -1167,6 +1192,7 @@
       "counters": test_counters();
       "config": test_config();
       "errors": test_errors();
+      "counter_clear": test_counter_clear();
       "random": test_random();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
@@ -2238,6 +2264,267 @@
     finish_checks();
   endtask
 
+  // half flit accepted at a given edge, behind the half flits planned before it
+  function automatic void push_half_at(bit first, half_t data, int accept_edge);
+    int gap;
+    gap = (fabric_queue.size() == 0) ? accept_edge - edge_count - 2 : accept_edge - planned_accept_edge - 1;
+    if (gap < 0) fail($sformatf("half flit planned for edge %0d, too late to be queued", accept_edge));
+    push_half(first, data, gap < 0 ? 0 : gap, 0, 0, 0);
+    planned_accept_edge = accept_edge;
+  endfunction
+
+  // lookup of a free tag sampled at a given edge
+  function automatic void lookup_at(int sample_edge);
+    int tag;
+    lookup_mode = LOOKUP_SCRIPT;
+    while (edge_count + 2 + lookup_script.size() < sample_edge) lookup_script.push_back(-1);
+    do tag = $urandom_range(model.tags - 1, 0); while (model.entries[tag].busy);
+    lookup_script.push_back(tag);
+  endfunction
+
+  // events of a counter, taken by the counter at a given edge
+  // Lookups are of free tags, and requests find no credit. The other events lie in the first slots
+  // of a first half flit, whose second half of empty slots follows in the next cycle.
+  function automatic void plan_event(int counter, int count_edge, int events = 1);
+    kerf_epc_flit flit;
+    int port_edge;
+    port_edge = count_edge - model.counter_delay[counter];
+    flit = new();
+    case (counter)
+      0: flit.put_message(1, 0, message_of(MSG_REQ));
+      1: for (int s = 1; s <= events; s++) flit.set_data(s, random_slot());
+      3: for (int s = 1; s <= events; s++) flit.set_reserved(s);
+      default: ;
+    endcase
+    case (counter)
+      2: lookup_at(port_edge);
+      4: push_half_at(0, flit.second_half(), port_edge);
+      default: begin
+        push_half_at(1, flit.first_half(), port_edge);
+        push_half_at(0, flit.second_half(), port_edge + 1);
+      end
+    endcase
+  endfunction
+
+  task automatic settle();
+    wait_fabric_idle();
+    wait_lookups_done();
+    while (wr_busy || rd_busy) step(1);
+    step(10);
+  endtask
+
+  task automatic wait_edge(int edge_index);
+    while (edge_count < edge_index) step(1);
+  endtask
+
+  // events of a counter well away from any clear
+  task automatic raise_counter(int counter, int events);
+    for (int i = 0; i < events; i++) begin
+      plan_event(counter, edge_count + 8);
+      step(4);
+    end
+    settle();
+  endtask
+
+  function automatic string edge_name(int offset);
+    if (offset == 0) return "W";
+    return $sformatf("W%s%0d", offset > 0 ? "+" : "-", offset > 0 ? offset : -offset);
+  endfunction
+
+  // wait for a clk_axi edge and plan edge W of the next clear
+  task automatic align_clear(output int edge_w);
+    while (!axi_edge) step(1);
+    edge_w = edge_count + 8 + clear_lead;
+  endtask
+
+  function automatic bit [11:0] counter_address(int counter);
+    return REG_CNT_NO_CREDIT + 12'(4 * counter);
+  endfunction
+
+  // hand the clear to the master in time for edge W and check that it is accepted there
+  task automatic send_clear(int counter, int edge_w, bit [3:0] strobe);
+    wait_edge(edge_w - clear_lead);
+    axi_write_start(counter_address(counter), $urandom(), strobe);
+    while (wr_busy) step(1);
+    if (wr_accept_edge != edge_w) fail($sformatf("clear accepted at edge %0d, the test planned edge %0d", wr_accept_edge, edge_w));
+  endtask
+
+  // read a counter, which the bench compares with the model, and compare it with the test's figure
+  task automatic expect_counter(string label, int counter, int expected);
+    bit [31:0] value;
+    axi_read(counter_address(counter), 1, value);
+    if (value != expected) fail($sformatf("%s: %s reads %0d, expected %0d", label, counter_names[counter], value, expected));
+  endtask
+
+  // one event at edge W-1, W, W+1 or W+2 of a clear; only the last two are counted
+  task automatic clear_around_events();
+    int edge_w;
+    for (int c = 0; c < 5; c++) begin
+      $display("[%0d] counter_clear: %s cleared with one event at each core edge around edge W", edge_count, counter_names[c]);
+      for (int offset = -1; offset <= 2; offset++) begin
+        raise_counter(c, 3);
+        align_clear(edge_w);
+        plan_event(c, edge_w + offset);
+        send_clear(c, edge_w, $urandom());
+        settle();
+        expect_counter({"event at edge ", edge_name(offset)}, c, offset >= 1 ? 1 : 0);
+      end
+    end
+
+    // seven events of one cycle in each of the two core cycles of the AXI cycle
+    for (int c = 1; c <= 3; c += 2) begin
+      $display("[%0d] counter_clear: %s cleared with seven events a cycle around edge W", edge_count, counter_names[c]);
+      for (int offset = -1; offset <= 0; offset++) begin
+        raise_counter(c, 2);
+        align_clear(edge_w);
+        plan_event(c, edge_w + offset, 7);
+        plan_event(c, edge_w + offset + 2, 7);
+        send_clear(c, edge_w, 4'h0);
+        settle();
+        expect_counter({"seven events at edges ", edge_name(offset), " and ", edge_name(offset + 2)}, c, 7);
+      end
+    end
+  endtask
+
+  // a clear leaves the other four counters and every other register alone
+  task automatic clear_one_counter();
+    int expected[5];
+    $display("[%0d] counter_clear: each counter cleared alone, with random data and with axi_wstrb at 0", edge_count);
+    for (int c = 0; c < 5; c++) begin
+      axi_write(counter_address(c), $urandom(), 4'h0);
+      raise_counter(c, c + 2);
+      expected[c] = c + 2;
+    end
+    for (int c = 0; c < 5; c++) begin
+      for (int pass = 0; pass < 2; pass++) begin
+        axi_write(counter_address(c), $urandom(), pass == 0 ? 4'($urandom_range(15, 1)) : 4'h0);
+        step(4);
+        expected[c] = 0;
+        for (int other = 0; other < 5; other++)
+          expect_counter($sformatf("%s cleared with strobes %s", counter_names[c], pass == 0 ? "on" : "off"), other,
+            expected[other]);
+        check_all_registers();
+        if (pass == 0) begin
+          raise_counter(c, 5);
+          expected[c] = 5;
+        end
+      end
+    end
+  endtask
+
+  // reads of a counter accepted one AXI cycle before edge W, at it and one after
+  // From edge W on an event at edge W+1 comes with the clear. The model judges a counter read from
+  // the events that it holds when the data arrive, so no event is in flight for the earliest read.
+  task automatic read_around_clear();
+    int edge_w;
+    int old_value;
+    int want;
+    int after;
+    for (int c = 0; c < 5; c++) begin
+      $display("[%0d] counter_clear: %s read around its clear", edge_count, counter_names[c]);
+      raise_counter(c, 4);
+      for (int read_offset = -2; read_offset <= 2; read_offset += 2) begin
+        old_value = model.counter_value(c);
+        align_clear(edge_w);
+        if (read_offset >= 0) plan_event(c, edge_w + 1);
+        if (read_offset < 0) begin
+          wait_edge(edge_w - clear_lead + read_offset);
+          axi_read_start(counter_address(c), 1);
+        end
+        wait_edge(edge_w - clear_lead);
+        axi_write_start(counter_address(c), $urandom(), $urandom());
+        if (read_offset >= 0) begin
+          wait_edge(edge_w - clear_lead + read_offset);
+          axi_read_start(counter_address(c), 1);
+        end
+        while (wr_busy || rd_busy) step(1);
+        if (wr_accept_edge != edge_w || rd_accept_edge != edge_w + read_offset)
+          fail($sformatf("clear and read accepted at edges %0d and %0d, the test planned %0d and %0d", wr_accept_edge,
+            rd_accept_edge, edge_w, edge_w + read_offset));
+        want = read_offset <= 0 ? old_value : 1;
+        after = read_offset >= 0 ? 1 : 0;
+        if (rd_value != want)
+          fail($sformatf("%s read accepted at edge %s returned %0d, expected %0d", counter_names[c], edge_name(read_offset),
+            rd_value, want));
+        settle();
+        expect_counter("after the read", c, after);
+      end
+    end
+  endtask
+
+  // clear of CNT_FORMAT_ERROR at its limit while first halves of reserved kinds keep coming
+  // Each half flit abandons the one before and brings seven reserved kinds, and the counter takes
+  // all eight format errors at one edge, so it gains eight a cycle.
+  task automatic clear_saturated();
+    kerf_epc_flit flit;
+    half_t half;
+    int edge_w;
+    int stop_edge;
+    $display("[%0d] counter_clear: CNT_FORMAT_ERROR driven to its limit", edge_count);
+    flit = new();
+    for (int s = 1; s <= 14; s++) flit.set_reserved(s);
+    half = flit.first_half();
+    while (model.cnt_format_error + 8 * fabric_queue.size() < COUNTER_MAX + 40) begin
+      while (fabric_queue.size() < 4) push_half(1, half, 0, 0, 0, 0);
+      step(1);
+    end
+    wait_fabric_idle();
+    step(5);
+    expect_counter("at the limit", 3, COUNTER_MAX);
+
+    // clear amid the half flits, stop them at a known edge, then close the flit
+    $display("[%0d] counter_clear: saturated counter cleared while it gains eight a cycle", edge_count);
+    align_clear(edge_w);
+    stop_edge = edge_w + 6;
+    push_half_at(1, half, edge_count + 2);
+    while (planned_accept_edge < stop_edge) push_half_at(1, half, planned_accept_edge + 1);
+    push_half_at(0, flit.second_half(), stop_edge + 1);
+    send_clear(3, edge_w, 4'h0);
+    settle();
+    if (last_accept_edge != stop_edge + 1)
+      fail($sformatf("last half flit accepted at edge %0d, the test planned edge %0d", last_accept_edge, stop_edge + 1));
+    // the half flits from edge W-1 on reach the counter from edge W+1, and the second half adds seven
+    expect_counter("cleared at the limit", 3, 8 * (stop_edge - edge_w + 2) + 7);
+    raise_counter(3, 2);
+    expect_counter("counting again", 3, 8 * (stop_edge - edge_w + 2) + 9);
+  endtask
+
+  // B1 counter clear
+  task automatic test_counter_clear();
+    kerf_epc_flit flit;
+    int edge_a;
+    counter_names = '{"CNT_NO_CREDIT", "CNT_ORPHAN_DATA", "CNT_LOOKUP_ERROR", "CNT_FORMAT_ERROR", "CNT_DISCARD"};
+    bring_up(4, 4);
+    host_mode = HOST_ALWAYS;
+
+    // spend every credit, so that later requests are dropped
+    flit = new();
+    for (int s = 1; s <= 4; s++) flit.put_message(s, 0, message_of(MSG_REQ));
+    for (int s = 5; s <= 8; s++) flit.put_message(s, 0, message_of(MSG_BISNP));
+    push_flit(flit, 0, 1, 0);
+    wait_drained();
+    settle();
+
+    // measure how long after a clk_axi edge the slave accepts a write handed over then
+    while (!axi_edge) step(1);
+    edge_a = edge_count;
+    axi_write_start(REG_CNT_DISCARD, $urandom(), 4'h0);
+    while (wr_busy) step(1);
+    clear_lead = wr_accept_edge - edge_a;
+    $display("[%0d] counter_clear: a write handed over after a clk_axi edge is accepted %0d cycles later", edge_count, clear_lead);
+    if (clear_lead < 2 || clear_lead % 2 != 0) begin
+      fail($sformatf("write accepted %0d cycles after a clk_axi edge, not at a later clk_axi edge", clear_lead));
+      end_run();
+    end
+    settle();
+
+    clear_around_events();
+    clear_one_counter();
+    read_around_clear();
+    clear_saturated();
+    finish_checks();
+  endtask
+
   // random traffic, host readiness and lookup timing
   task automatic test_random();
     int request_limit;
