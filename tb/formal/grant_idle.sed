# Grant lane 0 in every cycle in which no lane asks for a bank
s/^    grant = '0;$/    grant = LANES'(request == '0);/
