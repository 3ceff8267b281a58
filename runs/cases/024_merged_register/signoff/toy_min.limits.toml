kind = "block"
kit = "asap7"
cells = 1000
