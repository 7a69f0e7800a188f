# state registers keep their RTL encoding
# Sign-off compares the netlist with the RTL register by register, and recoded state machines left it unable to pair them.
setattr -set fsm_encoding {"none"} w:*
