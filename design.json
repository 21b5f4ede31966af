{
 "top": "stream_engine",
 "files": [
  "rtl/axi_manager.sv",
  "rtl/buffer_arbiter.sv",
  "rtl/byte_rotator.sv",
  "rtl/clock_gate.sv",
  "rtl/clock_mux.sv",
  "rtl/clock_reset.sv",
  "rtl/context_resolver.sv",
  "rtl/event_writer.sv",
  "rtl/fabric_table.sv",
  "rtl/in_transfer.sv",
  "rtl/out_transfer.sv",
  "rtl/port_engine.sv",
  "rtl/receive_collector.sv",
  "rtl/receive_framer.sv",
  "rtl/register_port.sv",
  "rtl/reset_sync.sv",
  "rtl/ring_walker.sv",
  "rtl/sram_128x64.sv",
  "rtl/sram_256x128.sv",
  "rtl/sram_256x64.sv",
  "rtl/staging_fifo.sv",
  "rtl/stream_control.sv",
  "rtl/stream_engine.sv",
  "rtl/stream_scheduler.sv",
  "rtl/sync_fifo.sv",
  "rtl/transmit_fill.sv",
  "rtl/transmit_framer.sv",
  "rtl/transmit_sender.sv",
  "rtl/two_entry_skid.sv",
  "rtl/write_reader.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 1.25,
   "target_ns": 1.25
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_port_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_reg_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "stream_engine_tb",
  "files": [
   "tb/axi_memory_model.sv",
   "tb/link_device.sv",
   "tb/register_driver.sv",
   "tb/stream_engine_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/*.cmd",
   "tests/cases/*.mem",
   "tests/cases/*.exp",
   "tests/cases/*.dat"
  ],
  "seconds": 20,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=erdy",
   "+test=reset_core",
   "+test=reset_port",
   "+test=reset_reg",
   "+test=cache",
   "+test=unaligned",
   "+test=flood",
   "+test=stalls +seed=1",
   "+test=stalls +seed=2",
   "+test=protocol",
   "+test=reselect"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/stream_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeram7_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc",
   "constraints/shift.sdc"
  ]
 },
 "goal": {
  "figure": "bench_rx_port_cycles_per_dp",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "xHCI specification",
   "USB 3.2 specification",
   "AMBA AXI protocol specification",
   "Systems on Chip and Networks on Chip: Bridging the Gap with QoS"
  ]
 }
}
