40
