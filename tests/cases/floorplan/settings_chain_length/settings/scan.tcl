set max_chain_length 1200
