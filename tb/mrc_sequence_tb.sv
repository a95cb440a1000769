// Sequences of commands that mrc_tb does not play, on mrc_tb's own stimulus,
// checks and decoder model: mrc_tb stands inside as "bench", with its design
// instance, clocks, reset, watchdog and pass line, and each test here runs
// mrc_tb's procedures by hierarchical call. +test=NAME picks the test.
//
// align_off: a RUN with PAIRS 0 right after one whose search found offsets
// -1 and +1, on the same records. OFFSETS must read 0 and the beats must be
// those of records combined at offset 0 (case align_off), not at the
// offsets of the RUN before.
module mrc_sequence_tb;

  mrc_tb bench ();

  initial begin : start_align_off
    wait (bench.tests_go);
    if (bench.test_name == "align_off") begin
      bench.test_known = 1;
      bench.load_case("align_near");
      bench.wait_core_ready("after reset");
      bench.capture_all();
      bench.run_case();
      bench.load_case("align_off");
      bench.capture_all();
      bench.run_case();
      bench.test_done = 1;
    end
  end

endmodule
