# Step the round-robin pointer by one lane a grant, whoever won
s/priority_q <= granted_below;/priority_q <= (priority_q == '0) ? ~LANES'(1) : priority_q << 1;/
