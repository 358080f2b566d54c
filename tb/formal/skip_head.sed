# Replace a head that was not granted by the next queued row
s/request_q <= grant ? request_popped : request_kept;/request_q <= (grant || count_q > 3'd1) ? request_popped : request_kept;/
