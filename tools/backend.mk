# Tool commands of the back-end stages

# Clock tree, routing and final views
BACKEND_LAYOUT = laypnr -exit

# Stream merge
STREAM_PYTHON = $(PYTHON_EXE)
