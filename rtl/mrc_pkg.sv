// Shared sizes of the Crowthorne-MRC core.
package mrc_pkg;

  // EQUALIZER
  localparam int TAPS = 10;
  localparam int CENTER = TAPS / 2;
  localparam int RECORDS = 3;
  localparam int LOOP_DELAY = 5;

  // DETECTOR
  localparam int SURVIVOR_PAIRS = 17;

  // PASS SEQUENCE
  localparam int FLUSH_STEPS = 16;
  localparam int LEAD_STEPS = TAPS / 2;

  // RECORDS
  localparam int MAX_SAMPLES = 37632;
  localparam int WORD_SAMPLES = 21;

endpackage
