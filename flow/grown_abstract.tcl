read_db $::env(FLOW_IN)

# the default abstract, with grown shapes, which the hand-off LEF does not use
write_abstract_lef $::env(FLOW_OUT).lef
