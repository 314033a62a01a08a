# Supply connection after placement

# Connect the supply pins of every buffer and gate that placement repair added.
global_connect
