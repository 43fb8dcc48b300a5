# pins of a LEF view in their order: name, direction, use and shapes, without the antenna figures
/^  PIN / { pin = 1 }
pin && !/ANTENNA/ { print }
/^  END / && pin { pin = 0 }
