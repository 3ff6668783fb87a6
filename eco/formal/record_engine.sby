[tasks]
queue_bound
record_order
record_cover
flush_arrival

[options]
# the base case of the queue bound is long enough to reach release 1.1's first write into a
# full queue
queue_bound: mode prove
queue_bound: depth 32
record_order: mode prove
record_order: depth 12
record_cover: mode cover
record_cover: depth 24
flush_arrival: mode bmc
flush_arrival: depth 270
timeout 600

[engines]
queue_bound: smtbmc --keep-going yices
record_order: smtbmc yices
record_cover: smtbmc yices
flush_arrival: abc bmc3

[script]
queue_bound: read_slang -D QUEUE_BOUND --top record_engine_harness record_engine_harness.sv flush_arrival_rule.v pkf_record_engine.v pkf_sram_2p_256x32.v pkf_clock_gate.v
record_order: read_slang -D RECORD_ORDER --top record_engine_harness record_engine_harness.sv flush_arrival_rule.v pkf_record_engine.v pkf_sram_2p_256x32.v pkf_clock_gate.v
record_cover: read_slang -D RECORD_ORDER -D RECORD_COVER --top record_engine_harness record_engine_harness.sv flush_arrival_rule.v pkf_record_engine.v pkf_sram_2p_256x32.v pkf_clock_gate.v

# Sixteen labels instead of 64 keep the run under ten minutes at a depth that reaches a row
# end below a whole labeled row.
flush_arrival: read_slang -G LABELS=16 --top labeler_harness labeler_harness.sv flush_arrival_rule.v pkf_labeler.v pkf_merge_table.v pkf_clock_gate.v

# the RTL's own simulation checks need the labeler's side of the protocol, so they are dropped
chformal -remove a:src=*pkf_record_engine.v*

prep -flatten
formalff -declockgate
opt_clean
select -assert-none t:$dlatch t:$adlatch

# Out-of-range selects give x, which must be a free value rather than a constant. No opt
# pass may run here, because it would turn the held tracked label into x as well.
techmap t:$shiftx
setundef -anyseq

[files]
eco/formal/record_engine_harness.sv
eco/formal/labeler_harness.sv
eco/formal/flush_arrival_rule.v
eco/formal/pkf_sram_2p_256x32.v
eco/formal/pkf_clock_gate.v
$RTL_DIR/pkf_record_engine.v
$RTL_DIR/pkf_labeler.v
$RTL_DIR/pkf_merge_table.v
