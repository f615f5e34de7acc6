s/\<\(mld_sequencer\(_framer\|_issue\)\?\)\>/\1_mutant/g
s/\<mld_combiner\>/mld_combiner_mutant/g
s/\<mld_whiten\(_delay\)\?\>/&_mutant/g
