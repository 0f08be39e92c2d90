2 4
