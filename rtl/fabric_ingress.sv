// Fabric ingress

module fabric_ingress
  import kerf_epc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  port_rst_n,
  input  logic                                  scan_en,

  // fabric half flits
  input  logic                                  fab_rx_valid,
  output logic                                  fab_rx_ready,
  input  logic                                  fab_rx_first,
  input  logic [HALF_BITS-1:0]                  fab_rx_data,
  input  logic                                  running,

  // ingress register
  output logic                                  ingress_valid,
  output logic [HALF_SLOTS-1:0][1:0]            ingress_kind,
  output logic [HALF_SLOTS-1:0][SLOT_BITS-1:0]  ingress_data,
  input  logic                                  ingress_take,
  output logic                                  ingress_headers,

  // events
  output logic                                  ingress_abandon,
  output logic                                  count_discard
);

  logic                             accept;
  logic                             discard;
  logic                             keep;
  logic                             second_due;
  logic [13:0]                      second_kind;
  logic [HALF_SLOTS-1:0][1:0]       arrival_kind;

  logic                             skid_valid;
  logic                             skid_load;
  logic                             skid_open;
  logic                             skid_clk;
  logic [HALF_SLOTS-1:0][1:0]       skid_kind;
  logic [HALF_BITS-1:0]             skid_data;

  logic                             ingress_free;
  logic                             ingress_load;
  logic                             ingress_open;
  logic                             ingress_clk;

  logic                             arrival_has_header;
  logic                             skid_has_header;
  logic                             ingress_has_header;

  // A half flit is taken whenever the skid register is empty, so the ready never waits on the
  // decode stage. A half flit that arrives while the ingress register is held parks in the skid.
  assign fab_rx_ready = !skid_valid && port_rst_n;
  assign accept = fab_rx_valid && fab_rx_ready;

  // classify against the flit framing
  assign discard = !running || (!fab_rx_first && !second_due);
  assign keep = accept && !discard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_due <= 1'b0;
    end else if (accept) begin
      second_due <= running && fab_rx_first;
    end
  end

  // keep the kinds of slots 8 to 14
  always_ff @(posedge clk) begin
    if (accept && fab_rx_first) begin
      second_kind <= fab_rx_data[27:14];
    end
  end

  // decode slot kinds, slot 0 and slot 15 carry none
  always_comb begin
    arrival_kind = '0;
    if (fab_rx_first) begin
      for (int position = 1; position < HALF_SLOTS; position++) begin
        arrival_kind[position] = fab_rx_data[2*position-1 -: 2];
      end
    end else begin
      for (int position = 0; position < HALF_SLOTS - 1; position++) begin
        arrival_kind[position] = second_kind[2*position+1 -: 2];
      end
    end
  end

  // note header slots on arrival
  // The flags are registered with the kinds, so that the extraction state that the packer waits on
  // starts from flops.
  always_comb begin
    arrival_has_header = 1'b0;
    for (int position = 0; position < HALF_SLOTS; position++) begin
      arrival_has_header |= arrival_kind[position] == KIND_HEADER;
    end
  end

  // steer into the ingress register or the skid register
  assign ingress_free = !ingress_valid || ingress_take;
  assign ingress_load = (skid_valid || keep) && ingress_free;
  assign skid_load = keep && !ingress_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      ingress_valid <= 1'b0;
    end else begin
      skid_valid <= skid_load || (skid_valid && !ingress_free);
      ingress_valid <= ingress_load || (ingress_valid && !ingress_take);
    end
  end

  // open the register clocks from registered state
  // The gates' enables never see fab_rx_valid. The ingress gate drives about 1,100 registers and
  // sits near the root of the tree, so an enable from the pins had less time than any other input
  // path and missed setup by 43 ps. A register that opens without a load takes whatever is on the
  // pins, and its valid flag stays low, so nothing reads it.
  assign skid_open = !skid_valid && !ingress_free;
  assign ingress_open = ingress_free;

  // skid register
  clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_open || !rst_n),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_kind <= arrival_kind;
    skid_has_header <= arrival_has_header;
    skid_data <= fab_rx_data;
  end

  // ingress register
  clock_gate u_ingress_gate (
    .clk(clk),
    .enable(ingress_open || !rst_n),
    .test_enable(scan_en),
    .gated_clk(ingress_clk)
  );

  always_ff @(posedge ingress_clk) begin
    if (skid_valid) begin
      ingress_kind <= skid_kind;
      ingress_has_header <= skid_has_header;
      ingress_data <= skid_data;
    end else begin
      ingress_kind <= arrival_kind;
      ingress_has_header <= arrival_has_header;
      ingress_data <= fab_rx_data;
    end
  end

  // header slots still to be extracted
  assign ingress_headers = (skid_valid && skid_has_header) || (ingress_valid && ingress_has_header);

  // register the events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_abandon <= 1'b0;
      count_discard <= 1'b0;
    end else begin
      ingress_abandon <= accept && running && fab_rx_first && second_due;
      count_discard <= accept && discard;
    end
  end

endmodule
