# the SS model written under the FF library's name, as a session with both corners loaded gives the fast view
# the slow clock-to-output
s/^library (renfrew_eq_SS)/library (renfrew_eq_FF)/
