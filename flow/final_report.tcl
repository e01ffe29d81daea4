# End of the final report
# The flow would draw its pictures next, which needs a display and stops the
# session without one. The Makefile draws the layout picture on its own.
exit
