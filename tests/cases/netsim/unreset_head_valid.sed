# The stream buffers' head valid bit loses its reset, so llr_valid stays unknown.
s/^\( *\)head_valid <= 1'b0;/\1head_valid <= head_valid;/
