# sources a settings file that does not exist
source flow/settings_s8/no_such_settings.tcl
