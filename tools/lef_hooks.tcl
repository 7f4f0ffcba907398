# layers of a LEF of the project's own, such as the overlap layer, added to the
# technology already read; read otherwise, the file is taken as a cell library
# and its layers are dropped with a warning
proc read_layer_lef {lef} {
  read_lef -tech $lef
}
