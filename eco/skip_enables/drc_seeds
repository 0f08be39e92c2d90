69
