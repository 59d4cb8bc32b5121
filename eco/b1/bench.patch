--- a/tb/kerf_epc_model.sv
+++ b/tb/kerf_epc_model.sv
@@ -34,6 +34,8 @@
   localparam bit [11:0] REG_CNT_DISCARD = 12'h030;
 
   localparam int COUNTER_MAX = 65535;
+  localparam int COUNTERS = 5;
+  localparam int UNPACKER_LATEST = 12;
 
   typedef bit [1023:0] half_t;
   typedef bit [127:0] slot_t;
@@ -72,6 +74,19 @@
     int    sent;
   } line_t;
 
+  // events of one counter and the clk edges that can count them
+  typedef struct {
+    int counter;
+    int earliest;
+    int latest;
+    int count;
+  } counter_event_t;
+
+  typedef struct {
+    int counter;
+    int edge_w;
+  } counter_clear_t;
+
   // message sizes in 32-bit units
   function automatic int pbr_units(int kind);
     if (kind == MSG_EMPTY) return 1;
@@ -449,6 +464,10 @@
     int cnt_format_error;
     int cnt_discard;
 
+    // counter events and clears
+    counter_event_t counter_events[$];
+    counter_clear_t counter_clears[$];
+
     // ingress framing
     bit       first_seen;
     bit       second_due;
@@ -583,6 +602,7 @@
     function void reset_core(int edge_r);
       response_t kept[$];
       clear_core();
+      reset_counters(edge_r);
       foreach (pending[i]) if (pending[i].due <= edge_r) kept.push_back(pending[i]);
       pending = kept;
       see_enable();
@@ -641,17 +661,131 @@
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
+      case (address)
+        REG_CNT_NO_CREDIT: return 0;
+        REG_CNT_ORPHAN_DATA: return 1;
+        REG_CNT_LOOKUP_ERROR: return 2;
+        REG_CNT_FORMAT_ERROR: return 3;
+        REG_CNT_DISCARD: return 4;
+        default: return -1;
+      endcase
+    endfunction
+
+    // event of a counter at the current port transfer
+    // CNT_DISCARD counts one cycle after the half flit and CNT_LOOKUP_ERROR with the response, four
+    // cycles after the lookup. The unpacker's counters count at least two cycles after the half
+    // flit, and later while the unpacker is busy. Take 12 cycles, the transit limit of an idle
+    // block, as their latest edge, because the Interface bounds them only from below.
+    function void count_event(int index);
+      counter_event_t event_entry;
+      counter_event_t last_entry;
+      case (index)
+        0: cnt_no_credit++;
+        1: cnt_orphan_data++;
+        2: cnt_lookup_error++;
+        3: cnt_format_error++;
+        default: cnt_discard++;
+      endcase
+      event_entry.counter = index;
+      event_entry.earliest = edge_now + 2;
+      event_entry.latest = edge_now + UNPACKER_LATEST;
+      if (index == 2 || index == 4) begin
+        event_entry.earliest = edge_now + (index == 2 ? 4 : 1);
+        event_entry.latest = event_entry.earliest;
+      end
+      event_entry.count = 1;
+
+      // merge the events of one transfer
+      if (counter_events.size() != 0) begin
+        last_entry = counter_events[counter_events.size() - 1];
+        if (last_entry.counter == index && last_entry.earliest == event_entry.earliest &&
+            last_entry.latest == event_entry.latest) begin
+          event_entry.count += last_entry.count;
+          void'(counter_events.pop_back());
+        end
+      end
+      counter_events.push_back(event_entry);
+    endfunction
+
+    // write to a counter accepted at edge W, the current edge
+    // The counter starts again at edge W+1 with the events that it counts there.
+    function void clear_counter(int index);
+      counter_clear_t clear;
+      if (trace) $display("trace %0d: clear of counter %0d", edge_now, index);
+      clear.counter = index;
+      clear.edge_w = edge_now;
+      counter_clears.push_back(clear);
+      case (index)
+        0: cnt_no_credit = 0;
+        1: cnt_orphan_data = 0;
+        2: cnt_lookup_error = 0;
+        3: cnt_format_error = 0;
+        default: cnt_discard = 0;
+      endcase
+    endfunction
+
+    // core reset at edge R: every counter starts again at edge R+1 and counts nothing in flight
+    function void reset_counters(int edge_r);
+      counter_event_t kept[$];
+      counter_event_t entry;
+      counter_clear_t clear;
+      foreach (counter_events[i]) begin
+        entry = counter_events[i];
+        if (entry.earliest > edge_r) continue;
+        if (entry.latest > edge_r) entry.latest = edge_r;
+        kept.push_back(entry);
+      end
+      counter_events = kept;
+      for (int c = 0; c < COUNTERS; c++) begin
+        clear.counter = c;
+        clear.edge_w = edge_r;
+        counter_clears.push_back(clear);
+      end
+    endfunction
+
+    // lowest and highest value that a counter can hold after a clk edge
+    function void counter_range(int index, int edge_index, output int low, output int high);
+      int start;
+      start = -1;
+      foreach (counter_clears[i])
+        if (counter_clears[i].counter == index && counter_clears[i].edge_w + 1 <= edge_index)
+          start = counter_clears[i].edge_w + 1;
+      low = 0;
+      high = 0;
+      foreach (counter_events[i]) begin
+        if (counter_events[i].counter != index) continue;
+        if (counter_events[i].earliest >= start && counter_events[i].latest <= edge_index) low += counter_events[i].count;
+        if (counter_events[i].latest >= start && counter_events[i].earliest <= edge_index) high += counter_events[i].count;
+      end
+    endfunction
+
     function bit [31:0] saturate(int value);
       return (value > COUNTER_MAX) ? COUNTER_MAX : value;
     endfunction
 
-    // expected read data and the bits that can be judged
-    function void axi_read(bit [11:0] address, output bit [31:0] value, output bit [31:0] mask);
+    // expected read data, its highest value and the bits that can be judged
+    // A counter read accepted at clk_axi edge A returns the counter's value at the clk edge before A.
+    function void axi_read(bit [11:0] address, int accept_edge, output bit [31:0] value, output bit [31:0] high,
+        output bit [31:0] mask);
+      int index;
+      int low_count;
+      int high_count;
       mask = 32'hFFFF_FFFF;
+      index = counter_index(address);
+      if (index >= 0) begin
+        counter_range(index, accept_edge - 1, low_count, high_count);
+        value = saturate(low_count);
+        high = saturate(high_count);
+        return;
+      end
       case (address)
         REG_CTRL: value = {31'b0, ctrl_enable};
         REG_REQ_LIMIT: value = {21'b0, req_limit};
@@ -666,13 +800,9 @@
         end
         REG_TAGS_BUSY: value = busy_count;
         REG_TAGS_PARAM: value = tags;
-        REG_CNT_NO_CREDIT: value = saturate(cnt_no_credit);
-        REG_CNT_ORPHAN_DATA: value = saturate(cnt_orphan_data);
-        REG_CNT_LOOKUP_ERROR: value = saturate(cnt_lookup_error);
-        REG_CNT_FORMAT_ERROR: value = saturate(cnt_format_error);
-        REG_CNT_DISCARD: value = saturate(cnt_discard);
         default: value = 0;
       endcase
+      high = value;
     endfunction
 
     // credit grant seen on the credit-return port
@@ -690,19 +820,19 @@
       slot_t header;
       group = edge_index;
       if (!running) begin
-        cnt_discard++;
+        count_event(4);
         return;
       end
       if (!first) begin
         if (!first_seen || !second_due) begin
-          cnt_discard++;
+          count_event(4);
           return;
         end
         for (int s = 8; s <= 14; s++) take_slot(later_kinds[s], slot_of(data, s - 8));
         second_due = 0;
         return;
       end
-      if (second_due) cnt_format_error++;
+      if (second_due) count_event(3);
       first_seen = 1;
       header = slot_of(data, 0);
       for (int s = 1; s <= 14; s++) later_kinds[s] = header[2*s-2 +: 2];
@@ -716,7 +846,7 @@
         KIND_HEADER: take_header(slot);
         KIND_DATA: begin
           if (ingress_owners.size() == 0) begin
-            cnt_orphan_data++;
+            count_event(1);
           end else begin
             id = ingress_owners[0];
             lines[id].slots[lines[id].received] = slot;
@@ -724,7 +854,7 @@
             if (lines[id].received == 4) void'(ingress_owners.pop_front());
           end
         end
-        KIND_RESERVED: cnt_format_error++;
+        KIND_RESERVED: count_event(3);
         default: ;
       endcase
     endfunction
@@ -741,12 +871,12 @@
           continue;
         end
         if (kind > MSG_DRS) begin
-          cnt_format_error++;
+          count_event(3);
           return;
         end
         size = pbr_units(kind);
         if (unit + size > 4) begin
-          cnt_format_error++;
+          count_event(3);
           return;
         end
         take_message(kind, slot[32*unit +: 32], slot[32*(unit+1) +: 32], (size == 3) ? slot[32*(unit+2) +: 32] : 32'b0);
@@ -767,7 +897,7 @@
       if (kind == MSG_REQ || kind == MSG_BISNP) begin
         c = (kind == MSG_BISNP) ? 1 : 0;
         if (credits[c] == 0) begin
-          cnt_no_credit++;
+          count_event(0);
           drops++;
           return;
         end
@@ -956,7 +1086,7 @@
       response.opclass = 0;
       if (!running || tag >= tags || !entries[tag].busy) begin
         response.error = 1;
-        cnt_lookup_error++;
+        count_event(2);
       end else begin
         response.port = entries[tag].port;
         response.tag = entries[tag].tag;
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
@@ -201,6 +203,42 @@
   int        axi_writes;
   int        axi_reads;
 
+  // write address or data held back, and a second write behind the first
+  int        wr_aw_delay;
+  int        wr_w_delay;
+  bit        wr_next_busy;
+  bit        wr_next_offered;
+  bit        wr_next_aw_done;
+  bit        wr_next_w_done;
+  bit        wr_next_applied;
+  bit [11:0] wr_next_address;
+  bit [31:0] wr_next_data;
+  bit [3:0]  wr_next_strobe;
+  int        wr_next_accept_edge;
+  int        bready_edge;
+
+  // write channel at each clk_axi edge while a test watches it
+  typedef struct {
+    int edge_index;
+    bit awvalid;
+    bit wvalid;
+    bit awready;
+    bit wready;
+    bit bvalid;
+  } axi_sample_t;
+
+  bit          axi_logging;
+  axi_sample_t axi_samples[$];
+  int          write_accept_edges[$];
+  int          response_edges[$];
+
+  // counter clear
+  localparam int SPLIT_CYCLES = 4;
+
+  string counter_names[5];
+  int    clear_lead;
+  int    planned_accept_edge;
+
   // figures
   real flit_interval;
   int  transit_worst;
@@ -274,12 +312,30 @@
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
+    wr_aw_delay = 0;
+    wr_w_delay = 0;
+    wr_next_busy = 0;
+    wr_next_offered = 0;
+    wr_next_aw_done = 0;
+    wr_next_w_done = 0;
+    wr_next_applied = 0;
+    wr_next_address = 0;
+    wr_next_data = 0;
+    wr_next_strobe = 0;
+    wr_next_accept_edge = -1;
+    bready_edge = 0;
+    axi_logging = 0;
+    axi_samples.delete();
+    write_accept_edges.delete();
+    response_edges.delete();
     b_hold = 0;
     r_hold = 0;
     r_held_data = 0;
@@ -504,7 +560,20 @@
 
   function automatic void axi_transfers();
     bit [31:0] want;
+    bit [31:0] want_high;
     bit [31:0] mask;
+    axi_sample_t entry;
+
+    // log the write channel
+    if (axi_logging) begin
+      entry.edge_index = edge_count;
+      entry.awvalid = axi_awvalid;
+      entry.wvalid = axi_wvalid;
+      entry.awready = seen_axi_awready;
+      entry.wready = seen_axi_wready;
+      entry.bvalid = seen_axi_bvalid;
+      axi_samples.push_back(entry);
+    end
 
     // write response
     if (b_hold && !seen_axi_bvalid) fail("axi_bvalid withdrawn before it was taken");
@@ -518,6 +587,7 @@
           wr_busy = 0;
           wr_done = 1;
           axi_writes++;
+          if (axi_logging) response_edges.push_back(edge_count);
         end
       end else begin
         b_hold = 1;
@@ -537,8 +607,10 @@
         end else begin
           rd_value = seen_axi_rdata;
           if (rd_check) begin
-            model.axi_read(rd_address, want, mask);
-            if ((rd_value & mask) != (want & mask))
+            model.axi_read(rd_address, rd_accept_edge, want, want_high, mask);
+            if (want_high != want && (rd_value < want || rd_value > want_high))
+              fail($sformatf("register %03h read %08h, expected %08h to %08h", rd_address, rd_value, want, want_high));
+            else if (want_high == want && (rd_value & mask) != (want & mask))
               fail($sformatf("register %03h read %08h, expected %08h (mask %08h)", rd_address, rd_value, want, mask));
           end
           rd_busy = 0;
@@ -554,14 +626,44 @@
     end
 
     // address and write data
-    if (axi_awvalid && seen_axi_awready) wr_aw_done = 1;
-    if (axi_wvalid && seen_axi_wready) wr_w_done = 1;
-    if (axi_arvalid && seen_axi_arready) rd_ar_done = 1;
+    if (wr_next_offered) begin
+      if (axi_awvalid && seen_axi_awready) wr_next_aw_done = 1;
+      if (axi_wvalid && seen_axi_wready) wr_next_w_done = 1;
+    end else begin
+      if (axi_awvalid && seen_axi_awready) wr_aw_done = 1;
+      if (axi_wvalid && seen_axi_wready) wr_w_done = 1;
+    end
+    if (axi_arvalid && seen_axi_arready) begin
+      rd_ar_done = 1;
+      rd_accept_edge = edge_count;
+    end
 
     // the register takes the write once address and data are in
     if (wr_busy && wr_aw_done && wr_w_done && !wr_applied) begin
       model.axi_write(wr_address, wr_data, wr_strobe);
       wr_applied = 1;
+      wr_accept_edge = edge_count;
+      if (axi_logging) write_accept_edges.push_back(edge_count);
+    end
+    if (wr_next_busy && wr_next_aw_done && wr_next_w_done && !wr_next_applied) begin
+      model.axi_write(wr_next_address, wr_next_data, wr_next_strobe);
+      wr_next_applied = 1;
+      wr_next_accept_edge = edge_count;
+      if (axi_logging) write_accept_edges.push_back(edge_count);
+    end
+
+    // the second write becomes the current one once the first has its response
+    if (!wr_busy && wr_next_busy) begin
+      wr_address = wr_next_address;
+      wr_data = wr_next_data;
+      wr_strobe = wr_next_strobe;
+      wr_aw_done = wr_next_aw_done;
+      wr_w_done = wr_next_w_done;
+      wr_applied = wr_next_applied;
+      wr_accept_edge = wr_next_accept_edge;
+      wr_done = 0;
+      wr_busy = 1;
+      wr_next_busy = 0;
     end
   endfunction
 
@@ -743,12 +845,26 @@
       rd_done = 0;
       rd_busy = 1;
     end
-    axi_awvalid = wr_busy && !wr_aw_done;
+    axi_awvalid = wr_busy && !wr_aw_done && wr_aw_delay == 0;
     axi_awaddr = axi_awvalid ? wr_address : 12'($urandom());
-    axi_wvalid = wr_busy && !wr_w_done;
+    axi_wvalid = wr_busy && !wr_w_done && wr_w_delay == 0;
     axi_wdata = axi_wvalid ? wr_data : $urandom();
     axi_wstrb = axi_wvalid ? wr_strobe : 4'($urandom());
-    axi_bready = axi_ready_pct >= 100 || $urandom_range(99, 0) < axi_ready_pct;
+    if (wr_busy && wr_aw_delay > 0) wr_aw_delay--;
+    if (wr_busy && wr_w_delay > 0) wr_w_delay--;
+
+    // offer the second write once the first is accepted
+    wr_next_offered = wr_next_busy && wr_busy && wr_aw_done && wr_w_done;
+    if (wr_next_offered) begin
+      axi_awvalid = !wr_next_aw_done;
+      axi_awaddr = wr_next_address;
+      axi_wvalid = !wr_next_w_done;
+      axi_wdata = wr_next_data;
+      axi_wstrb = wr_next_strobe;
+    end
+
+    // hold axi_bready low before edge bready_edge
+    axi_bready = edge_count + 2 >= bready_edge && (axi_ready_pct >= 100 || $urandom_range(99, 0) < axi_ready_pct);
     axi_arvalid = rd_busy && !rd_ar_done;
     axi_araddr = axi_arvalid ? rd_address : 12'($urandom());
     axi_rready = axi_ready_pct >= 100 || $urandom_range(99, 0) < axi_ready_pct;
@@ -848,10 +964,8 @@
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
@@ -860,6 +974,33 @@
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
+  // queue a second write behind the one in progress
+  function automatic void axi_write_next(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
+    wr_next_address = address;
+    wr_next_data = data;
+    wr_next_strobe = strobe;
+    wr_next_aw_done = 0;
+    wr_next_w_done = 0;
+    wr_next_applied = 0;
+    wr_next_accept_edge = -1;
+    wr_next_busy = 1;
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
@@ -875,11 +1016,7 @@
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
@@ -1949,6 +2086,7 @@
     step(20);
     check_all_registers();
     finish_checks();
+    counter_clear_checks();
   endtask
 
   // register behaviour and the limit check
@@ -2238,6 +2376,631 @@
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
+  // cycles from the port transfer to the clk edge that counts its event
+  // CNT_DISCARD and CNT_LOOKUP_ERROR count at a known edge. The unpacker's counters count at least
+  // two cycles after the half flit, so this is their earliest edge.
+  function automatic int count_delay(int counter);
+    case (counter)
+      2: return 4;
+      4: return 1;
+      default: return 2;
+    endcase
+  endfunction
+
+  // events of a counter from one port transfer at a given edge
+  // Lookups are of free tags, and requests find no credit. The other events lie in the first slots
+  // of a first half flit, whose second half of empty slots follows in the next cycle.
+  function automatic void plan_event(int counter, int port_edge, int events = 1);
+    kerf_epc_flit flit;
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
+  // seven orphan slots or reserved kinds in each half of a flit
+  function automatic void plan_full_flit(int counter, int port_edge);
+    kerf_epc_flit flit;
+    flit = new();
+    for (int s = 1; s <= 14; s++) begin
+      if (counter == 1) flit.set_data(s, random_slot());
+      else flit.set_reserved(s);
+    end
+    push_half_at(1, flit.first_half(), port_edge);
+    push_half_at(0, flit.second_half(), port_edge + 1);
+  endfunction
+
+  task automatic settle();
+    wait_fabric_idle();
+    wait_lookups_done();
+    while (wr_busy || rd_busy) step(1);
+    step(14);
+  endtask
+
+  task automatic wait_edge(int edge_index);
+    while (edge_count < edge_index) step(1);
+  endtask
+
+  // events of a counter well away from any clear
+  task automatic raise_counter(int counter, int events);
+    for (int i = 0; i < events; i++) begin
+      plan_event(counter, edge_count + 6);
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
+  // events around a clear at edge W, of which only those counted from edge W+1 on are kept
+  task automatic clear_around_events();
+    int exact_counters[2];
+    int unpacker_counters[3];
+    int edge_w;
+    int c;
+
+    // events of CNT_LOOKUP_ERROR and CNT_DISCARD counted at edges W-1 to W+3
+    exact_counters = '{2, 4};
+    foreach (exact_counters[k]) begin
+      c = exact_counters[k];
+      $display("[%0d] counters: %s cleared with one event counted at each clk edge from W-1 to W+3", edge_count,
+        counter_names[c]);
+      for (int offset = -1; offset <= 3; offset++) begin
+        raise_counter(c, 3);
+        align_clear(edge_w);
+        plan_event(c, edge_w + offset - count_delay(c));
+        send_clear(c, edge_w, $urandom());
+        settle();
+        expect_counter({"event counted at edge ", edge_name(offset)}, c, offset >= 1 ? 1 : 0);
+      end
+    end
+
+    // half flits taken at edges W-1 to W+2, which the unpacker counts from edge W+1 on
+    unpacker_counters = '{0, 1, 3};
+    foreach (unpacker_counters[k]) begin
+      c = unpacker_counters[k];
+      $display("[%0d] counters: %s cleared with one event in a half flit taken at each clk edge from W-1 to W+2",
+        edge_count, counter_names[c]);
+      for (int offset = -1; offset <= 2; offset++) begin
+        raise_counter(c, 3);
+        align_clear(edge_w);
+        plan_event(c, edge_w + offset);
+        send_clear(c, edge_w, $urandom());
+        settle();
+        expect_counter({"half flit taken at edge ", edge_name(offset)}, c, 1);
+      end
+    end
+
+    // a flit of fourteen events whose halves are taken at edges W-1 and W
+    for (c = 1; c <= 3; c += 2) begin
+      $display("[%0d] counters: %s cleared with seven events in each half flit, taken at edges W-1 and W", edge_count,
+        counter_names[c]);
+      raise_counter(c, 2);
+      align_clear(edge_w);
+      plan_full_flit(c, edge_w - 1);
+      send_clear(c, edge_w, 4'h0);
+      settle();
+      expect_counter("seven events in each half", c, 14);
+    end
+  endtask
+
+  // a clear leaves the other four counters and every other register alone
+  task automatic clear_one_counter();
+    int expected[5];
+    $display("[%0d] counters: each counter cleared alone, with random data and with axi_wstrb at 0", edge_count);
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
+
+    // write next to each counter, off its word address
+    $display("[%0d] counters: writes inside each counter's word but off its address clear nothing", edge_count);
+    for (int c = 0; c < 5; c++) axi_write(counter_address(c) + 12'($urandom_range(3, 1)), $urandom(), 4'hF);
+    step(4);
+    for (int c = 0; c < 5; c++) expect_counter("after writes off the counter addresses", c, expected[c]);
+  endtask
+
+  // reads of a counter accepted at edges W-2, W and W+2 around its clear
+  // CNT_LOOKUP_ERROR and CNT_DISCARD also get events counted at edges W-1, W and W+1. A read at
+  // edge A returns the value of edge A-1, so the read at W sees the event of W-1 and the read at
+  // W+2 only the event of W+1.
+  task automatic read_around_clear();
+    bit [31:0] old_value;
+    int edge_w;
+    int exact;
+    int want;
+    for (int c = 0; c < 5; c++) begin
+      $display("[%0d] counters: %s read around its clear", edge_count, counter_names[c]);
+      exact = (c == 2 || c == 4) ? 1 : 0;
+      for (int read_offset = -2; read_offset <= 2; read_offset += 2) begin
+        raise_counter(c, 2);
+        axi_read(counter_address(c), 1, old_value);
+        align_clear(edge_w);
+        if (exact) for (int e = -1; e <= 1; e++) plan_event(c, edge_w + e - count_delay(c));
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
+        want = read_offset < 0 ? old_value : (read_offset == 0 ? old_value + exact : exact);
+        if (rd_value != want)
+          fail($sformatf("%s read accepted at edge %s returned %0d, expected %0d", counter_names[c], edge_name(read_offset),
+            rd_value, want));
+        settle();
+        expect_counter("after the read", c, exact);
+      end
+    end
+  endtask
+
+  // clear of CNT_FORMAT_ERROR at its limit as first halves of reserved kinds start to come
+  // Each half flit abandons the one before and brings seven reserved kinds, so the counter gains
+  // eight a cycle. The first is taken at edge W-1, the earliest that the unpacker counts after W.
+  task automatic clear_saturated();
+    kerf_epc_flit flit;
+    half_t half;
+    int edge_w;
+    int stop_edge;
+    $display("[%0d] counters: CNT_FORMAT_ERROR driven to its limit", edge_count);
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
+    // clear with the half flits from edge W-1 on, stop them at a known edge, then close the flit
+    $display("[%0d] counters: saturated counter cleared while it gains eight a cycle", edge_count);
+    align_clear(edge_w);
+    stop_edge = edge_w + 6;
+    push_half_at(1, half, edge_w - 1);
+    while (planned_accept_edge < stop_edge) push_half_at(1, half, planned_accept_edge + 1);
+    push_half_at(0, flit.second_half(), stop_edge + 1);
+    send_clear(3, edge_w, 4'h0);
+    settle();
+    if (last_accept_edge != stop_edge + 1)
+      fail($sformatf("last half flit accepted at edge %0d, the test planned edge %0d", last_accept_edge, stop_edge + 1));
+    expect_counter("cleared at the limit", 3, 8 * (stop_edge - edge_w + 2) + 7);
+    raise_counter(3, 2);
+    expect_counter("counting again", 3, 8 * (stop_edge - edge_w + 2) + 9);
+  endtask
+
+  // clears inside a core reset from edge R to edge E
+  // Writes to CNT_DISCARD at edge R+2 and to CNT_LOOKUP_ERROR at edge E have no effect, so the
+  // discards and lookup errors of the first cycles after the reset are all counted.
+  task automatic clear_in_core_reset();
+    int edge_w;
+    int edge_r;
+    int edge_e;
+    align_clear(edge_w);
+    edge_r = edge_w - 2;
+    edge_e = edge_r + 14;
+    $display("[%0d] counters: clears at edges R+2 and E of a core reset from edge %0d to %0d", edge_count, edge_r, edge_e);
+
+    // drop rst_core_n after edge R-2 and raise it after edge E-2
+    fork
+      begin
+        wait_edge(edge_r - 2);
+        rst_core_n = 0;
+        wait_edge(edge_e - 2);
+        rst_core_n = 1;
+      end
+    join_none
+    send_clear(4, edge_w, $urandom());
+    if (core.edge_r != edge_r) fail($sformatf("core reset edge R at %0d, the test planned edge %0d", core.edge_r, edge_r));
+
+    // queue two half flits to discard behind the one held through the reset, and two lookups
+    push_half(0, random_half(), 0, 0, 0, 0);
+    push_half(0, random_half(), 0, 0, 0, 0);
+    lookup_at(edge_e + 1);
+    lookup_at(edge_e + 2);
+    send_clear(2, edge_e, $urandom());
+    if (core.edge_e != edge_e) fail($sformatf("core reset edge E at %0d, the test planned edge %0d", core.edge_e, edge_e));
+    settle();
+    expect_counter("discards after clears inside the core reset", 4, 3);
+    expect_counter("lookup errors after clears inside the core reset", 2, 2);
+    check_all_registers();
+  endtask
+
+  // wait for the AXI masters, then watch three more clk_axi edges
+  task automatic wait_axi_idle(string label);
+    int waited;
+    waited = 0;
+    while (wr_busy || wr_next_busy || rd_busy) begin
+      step(1);
+      waited++;
+      if (waited > 100) begin
+        fail($sformatf("%s: AXI transfers still open after 100 cycles", label));
+        wr_busy = 0;
+        wr_next_busy = 0;
+        rd_busy = 0;
+        return;
+      end
+    end
+    step(6);
+  endtask
+
+  // first logged clk_axi edge after a given edge with both valids high and no write response waiting
+  function automatic int both_valid_edge(int after_edge);
+    foreach (axi_samples[i])
+      if (axi_samples[i].edge_index > after_edge && axi_samples[i].awvalid && axi_samples[i].wvalid && !axi_samples[i].bvalid)
+        return axi_samples[i].edge_index;
+    return -1;
+  endfunction
+
+  // axi_awready and axi_wready high together at the accept edges and low at every other logged edge
+  function automatic void check_write_readies(string label, int accepts[$]);
+    bit expected;
+    foreach (axi_samples[i]) begin
+      expected = 0;
+      foreach (accepts[k]) if (axi_samples[i].edge_index == accepts[k]) expected = 1;
+      if (axi_samples[i].awready != expected || axi_samples[i].wready != expected)
+        fail($sformatf("%s: axi_awready %0d and axi_wready %0d at edge %0d (awvalid %0d, wvalid %0d%s), expected both %0d",
+          label, axi_samples[i].awready, axi_samples[i].wready, axi_samples[i].edge_index, axi_samples[i].awvalid,
+          axi_samples[i].wvalid, string'(axi_samples[i].bvalid ? ", write response waiting" : ""), expected));
+    end
+  endfunction
+
+  function automatic void start_axi_log();
+    axi_samples.delete();
+    write_accept_edges.delete();
+    response_edges.delete();
+    axi_logging = 1;
+  endfunction
+
+  // clears whose clearing edge is edge R of a core reset or two edges before it, read at edge R+1
+  // The clear acts as usual until edge R, so the read at R+1 returns the events counted from the
+  // clearing edge to edge R. The reset clears the counter at R+1, so a later read inside it gives 0.
+  task automatic clear_before_core_reset();
+    int edge_w;
+    int edge_r;
+    int edge_e;
+    int early;
+    int c;
+    bit [31:0] value;
+    for (int k = 0; k < 2; k++) begin
+      c = k == 0 ? 2 : 4;
+      early = 2 * k;
+      raise_counter(c, 3);
+      align_clear(edge_w);
+      edge_r = edge_w + 1 + early;
+      edge_e = edge_r + 24;
+      $display("[%0d] counters: %s cleared at edge %s of a core reset from edge %0d to %0d, read at edge R+1", edge_count,
+        counter_names[c], string'(early == 0 ? "R" : "R-2"), edge_r, edge_e);
+
+      // one event counted at each edge from W to R
+      for (int e = edge_w; e <= edge_r; e++) plan_event(c, e - count_delay(c));
+
+      // drop rst_core_n after edge R-2 and raise it after edge E-2
+      fork
+        begin
+          wait_edge(edge_r - 2);
+          rst_core_n = 0;
+          wait_edge(edge_e - 2);
+          rst_core_n = 1;
+        end
+      join_none
+
+      // clear at edge W and read at edge R+1
+      wait_edge(edge_w - clear_lead);
+      axi_write_start(counter_address(c), $urandom(), $urandom());
+      wait_edge(edge_r + 1 - clear_lead);
+      axi_read_start(counter_address(c), 1);
+      wait_axi_idle("clear before a core reset");
+      if (core.edge_r != edge_r || wr_accept_edge != edge_w || rd_accept_edge != edge_r + 1)
+        fail($sformatf("core reset edge R at %0d, clear and read accepted at %0d and %0d, the test planned %0d, %0d and %0d",
+          core.edge_r, wr_accept_edge, rd_accept_edge, edge_r, edge_w, edge_r + 1));
+      if (c == 4 && last_accept_edge != edge_r - 1)
+        fail($sformatf("last discarded half flit accepted at edge %0d, the test planned edge %0d", last_accept_edge, edge_r - 1));
+      if (rd_value != edge_r - edge_w)
+        fail($sformatf("CR-10: %s read accepted at edge R+1 returned %0d, expected %0d counted from the clearing edge to edge R",
+          counter_names[c], rd_value, edge_r - edge_w));
+
+      // read inside the reset
+      axi_read(counter_address(c), 1, value);
+      if (rd_accept_edge >= edge_e) fail($sformatf("read accepted at edge %0d, after the core reset", rd_accept_edge));
+      if (value != 0) fail($sformatf("CR-10: %s read inside the core reset returned %0d, expected 0", counter_names[c], value));
+      while (core.in_reset || !rst_core_n) step(1);
+      settle();
+    end
+    check_all_registers();
+  endtask
+
+  // clears whose address comes four clk_axi cycles before their data, and the other way round
+  // Both readies rise in the cycle after the first edge with both valids high, so the write is
+  // accepted one clk_axi cycle after that edge. A read at W gives the old count, one at W+2 the new.
+  task automatic clear_split_offer();
+    int edge_w;
+    int edge_both;
+    int read_offset;
+    int alone;
+    int want;
+    int c;
+    int accepts[$];
+    bit [31:0] old_value;
+    for (int order = 0; order < 2; order++) begin
+      for (int k = 0; k < 2; k++) begin
+        c = k == 0 ? 2 : 4;
+        $display("[%0d] counters: %s cleared with %s offered %0d clk_axi cycles before %s", edge_count, counter_names[c],
+          string'(order == 0 ? "axi_awvalid" : "axi_wvalid"), SPLIT_CYCLES, string'(order == 0 ? "axi_wvalid" : "axi_awvalid"));
+        raise_counter(c, 3);
+        axi_read(counter_address(c), 1, old_value);
+        align_clear(edge_w);
+        edge_w += 2 * SPLIT_CYCLES;
+        read_offset = 2 * order;
+        for (int e = -1; e <= 2; e++) plan_event(c, edge_w + e - count_delay(c));
+
+        // offer one channel, the other one later, and read at W or W+2
+        wait_edge(edge_w - clear_lead - 2 * SPLIT_CYCLES);
+        start_axi_log();
+        axi_write_start(counter_address(c), $urandom(), $urandom());
+        if (order == 0) wr_w_delay = SPLIT_CYCLES;
+        else wr_aw_delay = SPLIT_CYCLES;
+        wait_edge(edge_w - clear_lead + read_offset);
+        axi_read_start(counter_address(c), 1);
+        wait_axi_idle("split write");
+        axi_logging = 0;
+
+        // accept edge and readies against the valids
+        alone = 0;
+        foreach (axi_samples[i]) if (axi_samples[i].awvalid != axi_samples[i].wvalid) alone++;
+        edge_both = both_valid_edge(0);
+        if (alone < SPLIT_CYCLES || edge_both != edge_w - 2)
+          fail($sformatf("one valid alone at %0d edges and both first at edge %0d, the test planned %0d and %0d", alone,
+            edge_both, SPLIT_CYCLES, edge_w - 2));
+        if (wr_accept_edge != edge_both + 2)
+          fail($sformatf("CR-6: %s write accepted at edge %0d, expected %0d, one clk_axi cycle after both valids were high",
+            counter_names[c], wr_accept_edge, edge_both + 2));
+        accepts = '{edge_both + 2};
+        check_write_readies("CR-6", accepts);
+
+        // read and count around edge W
+        if (rd_accept_edge != edge_w + read_offset)
+          fail($sformatf("read accepted at edge %0d, the test planned edge %0d", rd_accept_edge, edge_w + read_offset));
+        want = order == 0 ? old_value + 1 : 1;
+        if (rd_value != want)
+          fail($sformatf("CR-6: %s read accepted at edge %s returned %0d, expected %0d", counter_names[c],
+            edge_name(read_offset), rd_value, want));
+        settle();
+        expect_counter("CR-6: events counted at edges W-1 to W+2", c, 2);
+      end
+    end
+  endtask
+
+  // a CNT_DISCARD clear offered while the response of a CNT_LOOKUP_ERROR clear waits on axi_bready
+  // The first response is taken at edge B. A response still waits at edge B, so the first edge with
+  // both valids high and none waiting is B+2, and the second write is accepted at B+4.
+  task automatic clear_behind_response();
+    int edge_w;
+    int edge_b;
+    int edge_second;
+    int edge_both;
+    int offered;
+    int accepts[$];
+    int discard_edges[$];
+    bit [31:0] old_discard;
+    $display("[%0d] counters: CNT_DISCARD cleared by a write offered while a CNT_LOOKUP_ERROR clear waits on axi_bready",
+      edge_count);
+    raise_counter(2, 3);
+    raise_counter(4, 3);
+    axi_read(counter_address(4), 1, old_discard);
+    align_clear(edge_w);
+    edge_b = edge_w + 8;
+    edge_second = edge_b + 4;
+
+    // lookup errors around both clears, discards while the second write waits and around its clear
+    for (int e = -1; e <= 2; e++) plan_event(2, edge_w + e - count_delay(2));
+    for (int e = 0; e <= 1; e++) plan_event(2, edge_second + e - count_delay(2));
+    discard_edges = '{edge_w + 1, edge_w + 5, edge_second - 1, edge_second, edge_second + 1};
+    foreach (discard_edges[i]) plan_event(4, discard_edges[i] - count_delay(4));
+
+    // both writes at once, axi_bready low until edge B, and a read at the second write's edge
+    bready_edge = edge_b;
+    wait_edge(edge_w - clear_lead);
+    start_axi_log();
+    axi_write_start(counter_address(2), $urandom(), $urandom());
+    axi_write_next(counter_address(4), $urandom(), $urandom());
+    wait_edge(edge_second - clear_lead);
+    axi_read_start(counter_address(4), 1);
+    wait_axi_idle("write behind a held response");
+    axi_logging = 0;
+    bready_edge = 0;
+
+    // accept edges and readies against the valids and the response
+    offered = 0;
+    foreach (axi_samples[i])
+      if (axi_samples[i].edge_index > edge_w && axi_samples[i].awvalid && axi_samples[i].wvalid && axi_samples[i].bvalid) offered++;
+    if (write_accept_edges.size() != 2 || response_edges.size() != 2) begin
+      fail($sformatf("CR-7: %0d writes accepted and %0d responses taken, expected 2 and 2", write_accept_edges.size(),
+        response_edges.size()));
+    end else begin
+      if (write_accept_edges[0] != edge_w || response_edges[0] != edge_b || offered < 4)
+        fail($sformatf("first write accepted at edge %0d, response taken at %0d, second offered at %0d edges, the test planned %0d, %0d and 4",
+          write_accept_edges[0], response_edges[0], offered, edge_w, edge_b));
+      edge_both = both_valid_edge(write_accept_edges[0]);
+      if (write_accept_edges[1] != edge_both + 2)
+        fail($sformatf("CR-7: second write accepted at edge %0d, expected %0d, after the response taken at edge %0d",
+          write_accept_edges[1], edge_both + 2, response_edges[0]));
+      if (edge_both + 2 != edge_second)
+        fail($sformatf("second write due at edge %0d, the test planned edge %0d", edge_both + 2, edge_second));
+    end
+    accepts = '{edge_w, edge_second};
+    check_write_readies("CR-7", accepts);
+
+    // read at the second write's edge, then both counters
+    if (rd_accept_edge != edge_second)
+      fail($sformatf("read accepted at edge %0d, the test planned edge %0d", rd_accept_edge, edge_second));
+    if (rd_value != old_discard + 3)
+      fail($sformatf("CR-7: CNT_DISCARD read accepted at the second write's edge returned %0d, expected %0d", rd_value,
+        old_discard + 3));
+    settle();
+    expect_counter("CR-7: cleared by the first write", 2, 4);
+    expect_counter("CR-7: cleared by the second write", 4, 1);
+  endtask
+
+  // counter write accepted at edge R of an AXI reset: it clears its counter and gets no response
+  task automatic clear_at_axi_reset();
+    int edge_w;
+    $display("[%0d] counters: CNT_LOOKUP_ERROR cleared by a write accepted at edge R of an AXI reset", edge_count);
+    raise_counter(2, 3);
+    align_clear(edge_w);
+    plan_event(2, edge_w - count_delay(2));
+    plan_event(2, edge_w + 1 - count_delay(2));
+
+    // drop rst_axi_n after clk_axi edge W-4, so that edges W-2 and W sample it low
+    fork
+      begin
+        wait_edge(edge_w - 4);
+        rst_axi_n = 0;
+        wait_edge(edge_w + 14);
+        rst_axi_n = 1;
+      end
+    join_none
+    wait_edge(edge_w - clear_lead);
+    axi_write_start(counter_address(2), $urandom(), $urandom());
+    wait_edge(edge_w);
+    if (axi.edge_r != edge_w || wr_accept_edge != edge_w)
+      fail($sformatf("write accepted at edge %0d, AXI reset edge R at %0d, the test planned both at edge %0d",
+        wr_accept_edge, axi.edge_r, edge_w));
+
+    // abandon the write as a master reset with the block would, so that a late response fails
+    wr_busy = 0;
+    while (axi.in_reset) step(1);
+    settle();
+    expect_counter("after a clear at edge R of an AXI reset", 2, 1);
+    check_all_registers();
+  endtask
+
+  // B1 counter clear, from a core reset on
+  task automatic counter_clear_checks();
+    kerf_epc_flit flit;
+    int edge_a;
+    counter_names = '{"CNT_NO_CREDIT", "CNT_ORPHAN_DATA", "CNT_LOOKUP_ERROR", "CNT_FORMAT_ERROR", "CNT_DISCARD"};
+    host_mode = HOST_ALWAYS;
+
+    // measure how long after a clk_axi edge the slave accepts a write handed over then
+    while (!axi_edge) step(1);
+    edge_a = edge_count;
+    axi_write_start(REG_CNT_DISCARD, $urandom(), 4'h0);
+    while (wr_busy) step(1);
+    clear_lead = wr_accept_edge - edge_a;
+    $display("[%0d] counters: a counter write handed over after a clk_axi edge is accepted %0d cycles later", edge_count, clear_lead);
+    if (clear_lead < 2 || clear_lead % 2 != 0) begin
+      fail($sformatf("write accepted %0d cycles after a clk_axi edge, not at a later clk_axi edge", clear_lead));
+      end_run();
+    end
+    settle();
+    clear_in_core_reset();
+    clear_before_core_reset();
+
+    // start again and spend every credit, so that later requests are dropped
+    enable_core(4, 4);
+    if (!model.running) begin
+      fail("core did not start again");
+      end_run();
+    end
+    flit = new();
+    for (int s = 1; s <= 4; s++) flit.put_message(s, 0, message_of(MSG_REQ));
+    for (int s = 5; s <= 8; s++) flit.put_message(s, 0, message_of(MSG_BISNP));
+    push_flit(flit, 0, 1, 0);
+    wait_drained();
+    settle();
+
+    clear_around_events();
+    clear_one_counter();
+    read_around_clear();
+    clear_saturated();
+    clear_split_offer();
+    clear_behind_response();
+    clear_at_axi_reset();
+    finish_checks();
+  endtask
+
   // random traffic, host readiness and lookup timing
   task automatic test_random();
     int request_limit;
