# repair buffers added since the grid was built have no supply yet
global_connect
