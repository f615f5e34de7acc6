/^    \/\/ BANK HANDSHAKE CHECKS$/,/^endmodule$/{/^endmodule$/!d}
