# Steps that need the router's own commands, kept in the tools folder's hook file where there is one

set hook_file tools/layout_hooks.tcl
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    set hook_file $::env(LAYOUT_HOOKS)
}
if {![file exists $hook_file]} {
    error "hooks: no $hook_file; the layout stages need the router's own steps"
}
source $hook_file

# Runs hook_NAME if the hook file defines it, and returns its result, else nothing
proc layout_hook {name args} {
    if {[llength [info commands hook_$name]] == 0} {
        return {}
    }
    hook_$name {*}$args
}
