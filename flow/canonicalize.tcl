# state registers keep their RTL encoding
# Sign-off compares the netlist with the RTL register by register, and recoded state machines left it unable to pair them.
setattr -set fsm_encoding {"none"} w:*

# case tables become logic before synthesis
# Left as ROMs, they take the register at their address into a synchronous read port, and the register that comes out has no RTL name for sign-off to pair.
memory_map -rom-only
