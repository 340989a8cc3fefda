// ----------------------------------------------------------------------------
// rev3_overlaps_netlist_bind.sv : ECO 1 overlap monitors on the top netlist
// ----------------------------------------------------------------------------
// The netlist is flat, so each signal of ECO 1's binds is rebuilt from the
// registers that synthesis keeps under their RTL names. Each kit flop gives
// the complement of its register on QN. The reset of each adds the raw
// rst_dsp_n, because the netlist starts from arbitrary states and its
// synchronizer holds no reset at the first edges.

// the testbench takes the monitors' counts from the top
`define OVERLAPS_NETLIST

// access of 0x0006 while applied_q and saturated_q both hold
bind dpd_top dpd_top_eco1_overlaps #(
  .OVERLAP ("clear of TLM_SATURATED in the cycle of an event"),
  .TEST    ("ring")
) u_saturated_clear_overlaps (
  .clk    (clk_dsp),
  .reset  (\u_dsp_reset_sync.stage2_q$_DFF_P_ .QN | ~rst_dsp_n),
  .first  (~\u_regs.access_q$_SDFF_PP0_ .QN
           & (~{
                 \u_regs.address_q[15]$_DFFE_PP_ .QN,
                 \u_regs.address_q[14]$_DFFE_PP_ .QN,
                 \u_regs.address_q[13]$_DFFE_PP_ .QN,
                 \u_regs.address_q[12]$_DFFE_PP_ .QN,
                 \u_regs.address_q[11]$_DFFE_PP_ .QN,
                 \u_regs.address_q[10]$_DFFE_PP_ .QN,
                 \u_regs.address_q[9]$_DFFE_PP_ .QN,
                 \u_regs.address_q[8]$_DFFE_PP_ .QN,
                 \u_regs.address_q[7]$_DFFE_PP_ .QN,
                 \u_regs.address_q[6]$_DFFE_PP_ .QN,
                 \u_regs.address_q[5]$_DFFE_PP_ .QN,
                 \u_regs.address_q[4]$_DFFE_PP_ .QN,
                 \u_regs.address_q[3]$_DFFE_PP_ .QN,
                 \u_regs.address_q[2]$_DFFE_PP_ .QN,
                 \u_regs.address_q[1]$_DFFE_PP_ .QN,
                 \u_regs.address_q[0]$_DFFE_PP_ .QN
               } == 16'h0006)),
  .second (~\u_regs.applied_q$_SDFF_PP0_ .QN & ~\u_regs.saturated_q$_SDFF_PP0_ .QN)
);

// engine_data_valid_q and ring_read_d3 of the store
bind dpd_top dpd_top_eco1_overlaps #(
  .OVERLAP ("ring read of the store in the engine's data cycle"),
  .TEST    ("update")
) u_store_read_overlaps (
  .clk    (clk_dsp),
  .reset  (\u_dsp_reset_sync.stage2_q$_DFF_P_ .QN | ~rst_dsp_n),
  .first  (~\u_store.engine_data_valid_q$_SDFF_PP0_ .QN),
  .second (~\u_store.ring_read_d3$_SDFF_PP0_ .QN)
);
