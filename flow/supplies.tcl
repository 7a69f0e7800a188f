# cells that repair added get their supply pins
global_connect
