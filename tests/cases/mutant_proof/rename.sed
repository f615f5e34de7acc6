s/\<\(mld_sequencer\(_framer\|_issue\)\?\)\>/\1_mutant/g
