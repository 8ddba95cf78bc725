// Testbench with a value dump of the slot's nets and of each lane's nets
module handoff_workload;

  vfpu_tb bench ();

  string dump_file;

  // Two levels hold the slot's own nets and the nets inside each lane. The
  // cells' pins below them are left out, since each takes its net's value.
  initial begin
    if (!$value$plusargs("dump=%s", dump_file)) begin
      $fatal(1, "handoff_workload: no +dump=FILE given");
    end
    $dumpfile(dump_file);
    $dumpvars(2, bench.dut);
  end

endmodule
